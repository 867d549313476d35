067 Layouts of the new matrix
=============================

The five parts were laid out anew from commit e54c515, whose schedule and
column ROMs carry the shifts of run M04. Only the ROMs changed in the RTL. Each
flow ran on the working build with ``THREADS=8``, two at a time: the 1.41 GHz
part with ECO 1 and the views (``make route route_checks eco eco-route-checks
eco-gds eco-views eco-views-check``), then ``make route-1600 gds-1600
views-1600 views-check-1600`` and the same for the two low-power revisions and
the compact derivative. Each flow took 4 to 6 minutes.

Every flow routed without a router violation or negative slack, and every views
check passed. The own checks then failed on one part:

::

    FAIL   register-fanout   largest 33 sinks (u_sequencer.u_writeback_scheduler.position[3]$_DFFE_PP_/QN),
                             1 of 26640 registers over 32, in build/g1600/final/gateway_ldpc.def

Cause and fix
-------------

Placement copies a register whose tree reaches more than 31 sinks, which leaves
one sink for the scan successor. A repair after the clock tree then rebuilt the
cone of the write-back scheduler's ``position[3]`` with one more gate, as it had
done to a lane register in the low-power grade's first layout. The grade now
asks for copies at 30 sinks (``FLOW_REGISTER_SINKS=30`` in ``grades/1600.mk``,
commit 9a1bd4c), as the low-power grade does, and was laid out again.

==============================  ========  =======  =========  ============  =======  ========
part                            setup SS  hold FF  shift      global route  cells    register
                                WNS       WNS      setup SS   overflow               fanout
==============================  ========  =======  =========  ============  =======  ========
1.41 GHz, ECO 1                 +29.9     +6.7                6 edges       110,978  32
1.6 GHz grade, first            +23.3     +7.9     +1,758.6   14 edges      110,316  33
1.6 GHz grade, sinks at 30      +18.2     +7.2     +1,761.8   16 edges      110,891  31
low-power revision              +9.3      +7.1     +1,745.3   1 edge        111,370  32
low-power grade                 +19.9     +8.0     +1,761.7   6 edges       111,893  32
compact derivative              +17.2     +7.6     +1,751.1   2 edges       110,641  32
==============================  ========  =======  =========  ============  =======  ========

Slacks are the flow's route checks in ps, before sign-off's extraction, and the
overflow is the global router's after its repair, which detailed routing
cleared. The own checks passed on every part's final build (eight each), and
every routed netlist was proved equal to the RTL. ECO 1 still applies to the
1.41 GHz part's routed database, so no ECO script was retired.

Not checked
-----------

- The low-power revision's setup slack in the flow fell from +19.9 ps (run 055)
  to +9.3 ps. Sign-off's extraction gave +15.8 ps (run 068).
