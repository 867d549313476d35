014 Whole sign-off passes
=========================

The layout of run 012 went through a whole ``signoff run
signoff/gateway_ldpc.toml -j 4 --out build/signoff_full`` again, with the
stale rows out of ``signoff/pending``, the die-area goal of the RTL freeze in
the configuration, and ``runs/signoff.csv`` from run 012 to compare against.
The configuration was that of commit 0504568. The run took 81 minutes of wall
time, with a landing test from a fresh clone running beside it for part of
that time.

::

    PASS  design       14 of 14 items passed, 131 s
    PASS  lvs          7 of 7 items passed, 883 s
    PASS  bench        14 of 14 items passed, 1564 s
    PASS  equiv        6 of 6 items passed, 1582 s
    PASS  power        3 of 3 items passed, 1895 s
    PASS  electrical   13 of 13 items passed, 2247 s
    PASS  slack        36 of 36 items passed, 2266 s
    PASS  rtl          7 of 7 items passed, 2701 s
    PASS  routing      6 of 6 items passed, 2740 s
    PASS  ir           2 of 2 items passed, 3090 s
    PASS  gatesim      22 of 22 items passed, 3506 s
    PASS  clocks       10 of 10 items passed, 4604 s
    PASS  drc          3 of 3 items passed, 4684 s
    PASS  mutants      2 of 2 items passed, 4848 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

=================================  ===========================================
Figure (``report.json``)           value
=================================  ===========================================
setup slack, func                  +27.0 ps SS, +128.5 ps TT, +174.8 ps FF
hold slack, func and shift         +20.6 ps SS, +10.9 ps TT, +6.7 ps FF
setup slack, shift                 +2,048 ps SS
clock latency at SS                266.4 ps
clock skew                         19.7 ps
clock slew                         25.3 ps
port skew                          8.8 ps
static IR drop                     2.19% (15.3 mV)
power at TT, workload activity     257.4 mW (macros 170.3 mW, clock 19.5 mW)
DRC violations                     0 (76 of 378 windows)
die area                           34,721.4 um2 (goal at most 34,722)
cells                              120,213 placed, 99,302 synthesized
lines, branches covered            100%, 100%
mutants caught                     29 of 30 (96.7%), control mutants 100%
=================================  ===========================================

Notes
-----

The DRC deck ran on the 76 windows that sign-off drew, and the three SRAM
masters, which have no layout in the kit, were taken as their LEF pins. A
second draw, ``signoff run signoff/gateway_ldpc.toml -j 4 --only drc --seed 2
--out build/signoff_drc_seed2``, judged a second draw of 76 windows, which may overlap the first, and passed as well
(3 of 3 items, 31 minutes). The windows outside both draws were not judged. The
static drop is measured from the 63 M9 pin shapes of each rail taken as ideal
sources. The SRAM timing views are typical only, so paths that touch a macro
are estimates at SS and FF. The surviving mutant holds a two-port wrapper's
read register enabled, which the macro models, holding their read data
between reads, cannot show (``doc/design_review.rst``).

The synthesized cell count of sign-off (99,302) differs from the 99,321 of
the synthesis log, which counts by its own rules.
