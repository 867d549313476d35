031 Release 1.2: make release-1600
==================================

.. note:: The commits that this record names are not in the
   project's history; the same files landed as commits 17ebf6f to bc1fcb8,
   and run 032 repeats the build from there.

``make release-1600`` (``signoff run signoff/gateway_ldpc_1600.toml --release
-j 4``) on the build of run 030, the fresh clone of commit 88bff37, in 4,791
s (79.9 minutes). The release bars allow nothing open, and ``signoff/pending``
is empty.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 142 s
    PASS  placement    4 of 4 items passed, 160 s
    PASS  structure    6 of 6 items passed, 170 s
    PASS  design       14 of 14 items passed, 182 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  frozen       4 of 4 items passed, 553 s
    PASS  lvs          7 of 7 items passed, 782 s
    PASS  crossings    4 of 4 items passed, 1091 s
    PASS  equiv        6 of 6 items passed, 1203 s
    PASS  parasitics   3 of 3 items passed, 1520 s
    PASS  electrical   13 of 13 items passed, 1521 s
    PASS  slack        36 of 36 items passed, 1535 s
    PASS  corners      11 of 11 items passed, 1535 s
    PASS  coverage     9 of 9 items passed, 1866 s
    PASS  bench        14 of 14 items passed, 2072 s
    PASS  power        3 of 3 items passed, 2531 s
    PASS  rtl          7 of 7 items passed, 2623 s
    PASS  macros       15 of 15 items passed, 2787 s
    PASS  routing      6 of 6 items passed, 2901 s
    PASS  ir           2 of 2 items passed, 3313 s
    PASS  gatesim      22 of 22 items passed, 4078 s
    PASS  exceptions   3 of 3 items passed, 4078 s
    PASS  constrained  19 of 19 items passed, 4080 s
    PASS  clocks       10 of 10 items passed, 4081 s
    PASS  sdc          20 of 20 items passed, 4081 s
    PASS  drc          3 of 3 items passed, 4617 s
    PASS  mutants      2 of 2 items passed, 4779 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals runs 028 and 030 (setup +23.8 ps, hold +7.6 ps, power
286.0 mW, the record check 21 of 21 items). Release 1.2 is signed off.

Grade 1600 against release 1.1
------------------------------

Release 1.1's figures are those of its release run (022) at 709 ps, the
grade's those of this run at 625 ps; port slack is the flow's timer on each
run's sign-off SPEF (``make timing-classes``), under each part's own
budgets.

========================================  ==========================  ==========================
figure                                    release 1.1 (709 ps)        grade 1600 (625 ps)
========================================  ==========================  ==========================
setup at SS / TT / FF, ``func``           +53.2 / +135.1 / +178.9 ps  +23.8 / +104.6 / +144.9 ps
hold at SS / TT / FF, ``func``            +20.6 / +11.5 / +7.1 ps     +21.2 / +12.2 / +7.6 ps
hold at SS / TT / FF, ``shift``           +20.6 / +11.5 / +7.1 ps     +21.2 / +12.2 / +7.6 ps
setup at SS, ``shift``                    +498.7 ps                   +1,787.3 ps
port setup at SS: LLR input, reset        +116.1, +73.5 ps            +72.7, +71.1 ps
port setup at SS: output data, in_ready   +100.9, +118.6 ps           +35.9, +49.6 ps
port setup at SS: out_ready, test inputs  +51.7, +109.4 ps            +27.5, +70.2 ps
port hold at FF, worst                    +12.6 ps (test inputs)      +17.3 ps (reset)
routed cells (placed, fill aside)         110,728                     111,120
synthesized cells                         99,302                      100,524
registers (scan flops)                    26,706                      26,637
SLVT share                                10.81%                      15.84%
cell area                                 17,209.5 um2                17,054.5 um2
wire length                               895,713 um                  840,901 um
power at TT, workload                     258.5 mW                    286.0 mW
of it SRAM macros                         170.8 mW                    189.5 mW
static IR drop                            2.20% (15.4 mV)             2.44% (17.1 mV)
clock skew, sign-off                      18.2 ps                     16.1 ps
clock latency at SS, sign-off             282.0 ps                    290.4 ps
clock tree before routing, SS             16.1 ps, 303.0 to 319.2 ps  16.8 ps, 309.6 to 326.4 ps
clock slew, sign-off                      24.8 ps                     31.1 ps
``scan_en`` settling at SS                1.60 ns                     0.40 ns (flow's timer)
========================================  ==========================  ==========================

The grade pays 29.4 ps of setup slack at SS for 84 ps of period, with 0.4%
more cells, 0.9% less cell area and 6.1% less wire, where release 1.1 was
never asked for more than 709 ps. Hold stays at the flow's margin in both.
Power rises 10.6%, most of it in the SRAMs, whose power follows the clock,
and the drop with it. ``scan_en`` settles four times faster, since the
grade's flow times the ``shift`` mode and sizes its tree, where release 1.0
buffered it under case analysis.
