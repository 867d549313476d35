044 Release 1.4: the layout with room for a sink, its whole sign-off with --record, and the rtl check
======================================================================================================

``make route-1600-low-power`` rebuilt the revision with
``FLOW_REGISTER_SINKS=30`` (commit 4a1d939, ``THREADS=8``, 269 s through the
views and their check). Its routed DEF equals the trial's of run 043 byte for
byte. Then, on the working tree of commit 4a1d939::

    signoff run signoff/gateway_ldpc_1600_low_power.toml --record -j 4 --out build/signoff_1600_low_power_record

Whole sign-off
--------------

28 checks passed and rtl failed as in run 043, with the same registers of
the RTL without a partner (2,193 s)::

    PASS  slack        36 of 36 items passed, 600 s
    PASS  power        3 of 3 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1467 s
    PASS  gatesim      22 of 22 items passed, 1785 s
    FAIL  rtl          4 of 6 items passed, 1933 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  mutants      2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=225.91 period_ns=0.625 setup_slack_ns=0.032326 hold_slack_ns=0.006723 ...

The rows it wrote are kept: the rtl check measures no figure of the record.

The rtl check
-------------

The 64 registers of the RTL without a partner are the same in both layouts,
so they come from synthesis, not from the layout. We built the same RTL with
synthesis at medium effort (release 1.3's) in a folder of its own, and ran the
rtl check alone on each::

    high effort, registers listed under [[retimed]]:
    PASS  rtl          7 of 7 items passed, 393 s
          note: not a full proof: 19 of 83693 compare points rest on 20000 random cycles (u_packer.u_syndrome.count_high[1], ...)
    medium effort, nothing listed:
    PASS  rtl          7 of 7 items passed, 424 s
          note: not a full proof: 10 of 84062 compare points rest on 20000 random cycles (u_packer.u_syndrome.count_high[1], ...)

The medium-effort layout also closed in the flow's own timing (+20.2 ps at SS,
+7.3 ps of hold at FF), but the revision keeps the grade's synthesis effort,
as its settings ask, and lists the ten register groups under ``[[retimed]]``
with the reason. The project's equivalence proof of the same routed netlist
with the RTL passed (run 043).

Figures
-------

=================================  ============================  ============================
figure                             run 041 (first layout)        this layout
=================================  ============================  ============================
setup at SS / TT / FF              +22.9 / +115.8 / +155.6 ps    +32.3 / +108.4 / +146.2 ps
hold at SS / TT / FF, both modes   +22.5 / +12.5 / +5.4 ps       +6.9 / +7.3 / +6.7 ps
shift setup at SS                  +1,644.4 ps                   +1,682.4 ps
power at TT, workload              223.2 mW                      225.9 mW
clock skew, latency at SS          21.4 ps, 307.1 ps             20.5 ps, 277.7 ps
clock buffers                      967                           1,340
routed cells, cell area            110,816, 17,010.8 um2         112,664, 17,172.2 um2
wire length                        843,755 um                    902,681 um
register fanout, largest           33                            31
global-route edges over capacity   3                             4
=================================  ============================  ============================

The new placement changed the tree's top. The builder now hangs the slip gate
one buffer below the root (its clock in at 78.5 ps, against 118.6 ps) and the
word gate and the lane gates two below, so the free tree needs 5 to 7 levels
in place of 8 and the mean arrival at the registers falls by 28 ps, below
release 1.1's. It takes 373 more clock buffers to do so, which with the copies
and their hold cells costs 2.7 mW. The own checks passed, 8 of 8 (clock tree
297.9 to 313.6 ps of insertion, 15.7 ps of skew before routing), and so did the
lockstep, the gates-open bench and the gate pulse check.

Timing classes of this layout
-----------------------------

``make timing-classes`` with this run's SPEF (``CLASSES_BELOW=40``), count
below 0 / worst slack in ps of the closest classes::

    class                    setup ss   hold ss    hold tt    hold ff
    lane groups              0 / 28.6   0 / 6.9    0 / 7.3    0 / 7.0
    slip marginalizers       0 / 32.3   0 / 28.7   0 / 16.6   0 / 9.2
    slip evidence sums       0 / 33.9   0 / 25.7   0 / 15.0   0 / 8.8
    port: out_ready          0 / 37.5   -          0 / 34.7   0 / 27.3
    slip belief array        -          0 / 21.2   0 / 11.5   0 / 6.7
    clock-gate enables       -          -          -          -

No endpoint misses at any corner, and no path into a gate's enable comes
within 40 ps. The layout tool's timer reads the lane groups 3.7 ps lower than
sign-off's worst slack of +32.3 ps, on a path from the read shifter into a
lane (346.6 ps of logic, 32.3 ps of skew against it). The worst port slack is
+37.5 ps on ``out_ready`` at SS.
