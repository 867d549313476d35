021 make signoff of release 1.1 from a clean checkout
=====================================================

Commit 94a4574 was cloned into a new folder, with ``build/`` a link to an
empty cache folder, and ``make signoff`` was run once with ``THREADS=8``. It
built release 1.0 from synthesis through detailed routing, applied ECO 1,
wrote the GDS and the hand-off views from the ECO's database, checked the
views, ran the whole ``signoff run signoff/gateway_ldpc_eco.toml -j 4 --out
build/signoff_eco``, then ``make eco-own-checks`` and ``make eco-equiv``. It
ended with ``make signoff: PASS`` after 5,072 s (84.5 minutes) of wall
time.

A first try from commit d5b1cf4 stopped after 4 minutes in the views stage.
In an empty build folder, the corner rule for ``gateway_ldpc_%.lib`` also took
the names of the shift-mode models, since the functional model that their own
rule needs did not exist yet, and ``write_views.tcl`` looked for a corner
called ``SHIFT_SS``. In the working build the functional models were already
there, which hid it. A static pattern rule for the three shift-mode models
(commit 94a4574) fixed it.

=========================  ===========  ===========================================
part                       wall time    result
=========================  ===========  ===========================================
synthesis to routed        4 minutes    110,726 cells, 0 router violations
ECO 1                      0.5 minutes  2 cells added, 0 router markers
GDS, views, views check    6 minutes    both modes' models within 1.4 ps of the layout
whole sign-off             73 minutes   SIGNOFF PASS, 30 passed, nothing pending
``make eco-own-checks``    2 minutes    8 passed, 0 failed
``make eco-equiv``         1 minute     both jobs proved
=========================  ===========  ===========================================

The layouts are those of run 020, cell for cell, and so is every figure of the
sign-off's report.

::

    PASS  frozen       7 of 7 items passed, 643 s
    PASS  bench        14 of 14 items passed, 744 s
    PASS  slack        36 of 36 items passed, 1777 s
    PASS  power        3 of 3 items passed, 2103 s
    PASS  rtl          7 of 7 items passed, 2224 s
    PASS  ir           2 of 2 items passed, 3269 s
    PASS  gatesim      22 of 22 items passed, 3838 s
    PASS  drc          3 of 3 items passed, 4153 s
    PASS  mutants      2 of 2 items passed, 4368 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS   scan-capture          32s  16 patterns with 40 capture edges, 26706 of 26706 scan flops compared, 0 mismatches ...
    8 passed, 0 failed
    equivalence: PASS, .../eco/final/gateway_ldpc.v equals the RTL through .../eco/synth/gateway_ldpc.v
    make signoff: PASS

Figures
-------

Beside the sign-off of release 1.0 (run 018):

===========================  ============  ================
figure (report.json)         run 018       run 021
===========================  ============  ================
setup slack, func, SS        +53.2 ps      +53.2 ps
setup slack, func, TT        +135.1 ps     +135.1 ps
setup slack, func, FF        +178.9 ps     +178.9 ps
hold slack, FF, both modes   +7.1 ps       +7.1 ps
hold slack, TT               +11.5 ps      +11.5 ps
hold slack, SS               +20.6 ps      +20.6 ps
setup slack, shift, SS       +2,051.0 ps   +498.7 ps
scan_en hold, SS / FF        not timed     +77.0 / +32.0 ps
clock skew at the registers  18.2 ps       18.2 ps
clock slew at the registers  24.8 ps       24.8 ps
clock latency, SS            282.0 ps      282.0 ps
port skew                    7.4 ps        10.7 ps
power at TT                  258.5 mW      258.5 mW
macro power                  170.8 mW      170.8 mW
clock power                  19.8 mW       19.8 mW
leakage                      2.7 mW        2.7 mW
static IR drop               2.20%         2.20%
static IR drop               15.4 mV       15.4 mV
cells in the layout          110,726       110,728
cell area                    17,209.3 um2  17,209.5 um2
utilization                  72.61%        72.61%
wire length                  895,712 um    895,713 um
vias                         1,210,146     1,210,156
router violations            0             0
DRC violations               0             0
codeword cycles              2,109         2,109
mutants caught               96.67%        96.67%
line and branch coverage     100.00%       100.00%
timed endpoints              110,698       137,413
frozen: added, moved, nets   none          2, 0, 3
===========================  ============  ================

Only the shift mode and the ECO's own figures moved. The shift setup slack is
now the ``scan_en`` path to the slip clock gate's test enable, where it was a
scan input before, and the timed endpoints rose with the functional D pins that
the ``shift`` mode times once ``scan_en`` is free. Port skew rose from 7.4 to
10.7 ps with the clock tree unchanged (``[frozen]`` clock tree). We take the
cause to be the same, since the ``shift`` mode now reaches more port registers
through their functional inputs, but we did not trace it, and it stays within
sign-off's limit. Every figure equals that of the whole sign-off of run 020 on
the working build, and the record check held them to the ECO's rows in
``runs/signoff.csv``.
