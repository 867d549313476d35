004 First placement of the RTL
==============================

The flow ran from ``rtl/files.f`` through placement with ``make report check
picture``, and the placed DEF went through ``signoff run
signoff/gateway_ldpc.toml --early``. The RTL was the uncommitted working tree
on top of commit f17787d, which was still changing during the day (synthesis
input stamp ``856afbfcf70b2627``). The figures below are of that run, at SS
with scan flops, clock gates, 5% derates and 25 ps of uncertainty, on ideal
clocks and estimated wires.

Results
-------

===============================  ====================================
Figure                           Value
===============================  ====================================
synthesized cells, registers     98,993, 26,054
die                              263.52 x 131.76 um (2:1)
utilization at the floorplan     62.14% (cells and macros), 62.59% with taps
channels at the macro pins       29.06 um north, 21.57 um south
register copies by place         640, for 480 registers
placed cells                     107,154, of which 9.45% SLVT
scan flops                       26,694 in 16 chains of 1,668 to 1,669
utilization after placement      70.89% (cells, taps and macros)
setup WNS and TNS at SS          +33.0 ps, 0 ps
hold WNS at FF                   -11.2 ps (ideal clock, before repair)
most sinks of a register         32
slew, capacitance, fanout        no violations
routability                      routes (2% of the die over 100%)
own layout check                 PASS, 20 of 20
setup WNS in shift mode at SS    +2,055 ps (one-off session)
early sign-off                   PARTIAL, all 5 checks that ran passed
===============================  ====================================

The target of this stage was a worst setup slack of at least -35 ps, and it is
met with 33 ps to spare. Setup repair ended at +38.5 ps and detailed placement
took 5.5 ps of it.

Worst paths
-----------

All of the worst endpoints sit in the slip node, in the marginalizers and in the
32-input sums of the evidence tree, which the plan names as known risks:

========  =====  =======  ================================================  ================================================
slack ps  depth  buffers  start                                             end
========  =====  =======  ================================================  ================================================
33.0      12     4        ``u_slip.u_old_marginalizer.plus_state[62]``      ``u_slip.u_old_marginalizer.effective_llr[190]``
36.5      16     1        ``u_slip.llr_pipe[664]``                          ``u_slip.u_evidence.g_tree[2].group_sum[15]``
37.7      14     5        ``u_slip.word_delay[204]``                        ``u_slip.u_evidence.g_tree[1].group_sum[30]``
41.1      13     3        ``u_slip.u_old_marginalizer.plus_state[8]``       ``u_slip.u_old_marginalizer.effective_llr[28]``
42.2      9      4        ``g_delay_line[2].u_delay_line.read_data[45]``    ``u_lane_array...g_lane[4].u_lane.posterior_new[5]``
43.1      16     0        ``u_slip.word_delay[29]``                         ``u_slip.u_evidence.g_tree[1].group_sum[7]``
45.3      12     5        ``u_packer.u_syndrome.count_low[1]``              ``u_packer.u_syndrome.unsatisfied[8]``
========  =====  =======  ================================================  ================================================

Depth counts the logic cells of the path, and buffers the buffers and
inverters beside them. The worst path, from ``build/reports/place_setup_ss.txt``:

::

    0.0    0.0 ^ u_slip.u_old_marginalizer.plus_state[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   58.8   58.8 v u_slip.u_old_marginalizer.plus_state[62]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   57.6  134.1 v _122904_/Y (NOR2xp33_ASAP7_75t_SL)
   35.0  247.7 ^ _168644_/CON (FAx1_ASAP7_75t_L)
   67.2  452.6 v _170816_/SN (FAx1_ASAP7_75t_L)
   21.2  618.4 ^ _176314_/Y (INVxp33_ASAP7_75t_SL)
         618.4   data arrival time
 -25.0  684.0   clock uncertainty
 -32.6  651.4   library setup time
          33.0   slack (MET)

Synthesis estimated the clock missed by 65 ps on ``u_packer.read_slot_copy``
to ``out_data``, where a multiplexer stands between the output registers and
the port. After placement that path has over 100 ps of slack, so it does not
bind, but ``out_data`` is not driven straight from a register.

Early sign-off
--------------

The early run held both modes' constraints to the locked limits and judged the
taps of the placed DEF:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 159 s
    PASS  constrained  19 of 19 items passed, 159 s
    PASS  sdc          20 of 20 items passed, 160 s
    figures: timed_endpoints=1.1065e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL gateway_ldpc (not signed off): 5 passed

Own check and bad input
-----------------------

``make check`` ran ``scripts/check_layout.py`` on the floorplan and placed DEF
files and passed all 20 items. To see it fail we ran it once on a small DEF
written for the purpose, ``tests/cases/layout_check_bad.def`` (a square die,
one macro in MX, an input pin on the east edge, no M7 bands, a flop without
scan and one chain):

::

    python3 scripts/check_layout.py --floorplan tests/cases/layout_check_bad.def \
        --placed tests/cases/layout_check_bad.def --flow flow

It exited 1 with 15 of 20 items failing, among them
``FAIL macro orientation 0 macros in R0 or MY; not: u_posterior_0.u_macro``
and ``FAIL pin sides ... in_data[0] at (39.95, 20.00) M4, expected west on M4
or M6``.

Not run
-------

Clock tree, hold repair, routing and extraction are later stages. The power
grid's drop is estimated in run 002 and not with the sign-off power.
Equivalence of the placed netlist with the RTL was not run.
