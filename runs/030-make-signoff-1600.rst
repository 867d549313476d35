030 Grade 1600: make signoff-1600 from a fresh clone
====================================================

.. note:: The commits that this record names are not in the
   project's history; the same files landed as commits 17ebf6f to bc1fcb8,
   and run 032 repeats the build from there.

One ``make signoff-1600`` from a fresh clone of commit 88bff37 with an empty
build folder (``build`` a link to an empty cache folder), ``THREADS=8`` and
``SIGNOFF_JOBS=4`` by default, on this machine's 15 cores. It built release
1.0 through routing and ECO 1 (for the grade's ``[frozen]`` table), then the
grade from synthesis through routing in ``build/g1600``, its GDS, views and
views check, the whole sign-off of ``signoff/gateway_ldpc_1600.toml``, the
eight own checks and equivalence, and ended in ``make signoff-1600: PASS``
after 5,525 s (92.1 minutes). During its first half hour a timing-only
sign-off of release 1.1 (run 029) ran beside it.

The grade's routed DEF is byte for byte run 027's, and the ECO's DEF run
021's.

Views check
-----------

::

    models: PASS, func.sdc gives the port slacks of constraints/func.sdc
    models: PASS at SS, every arc within 3.0 ps of the layout     (func, then shift)
    models: PASS at TT, every arc within 3.0 ps of the layout     (func, then shift)
    models: PASS at FF, every arc within 3.0 ps of the layout     (func, then shift)
    models: PASS, shift.sdc gives the port slacks of constraints/shift.sdc
    PASS  abstract M7 bands      0 of 4677 M7 shapes inside the 43 bands
    views check: PASS

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 126 s
    PASS  size         2 of 2 items passed, 143 s
    PASS  structure    6 of 6 items passed, 167 s
    PASS  design       14 of 14 items passed, 167 s
    PASS  grid         7 of 7 items passed, 220 s
    PASS  frozen       4 of 4 items passed, 484 s
    PASS  crossings    4 of 4 items passed, 747 s
    PASS  lvs          7 of 7 items passed, 806 s
    PASS  electrical   13 of 13 items passed, 1059 s
    PASS  parasitics   3 of 3 items passed, 1063 s
    PASS  slack        36 of 36 items passed, 1072 s
    PASS  corners      11 of 11 items passed, 1073 s
    PASS  macros       15 of 15 items passed, 1414 s
    PASS  coverage     9 of 9 items passed, 1646 s
    PASS  rtl          7 of 7 items passed, 1864 s
    PASS  equiv        6 of 6 items passed, 1932 s
    PASS  bench        14 of 14 items passed, 1937 s
    PASS  power        3 of 3 items passed, 2016 s
    PASS  routing      6 of 6 items passed, 2952 s
    PASS  exceptions   3 of 3 items passed, 3638 s
    PASS  constrained  19 of 19 items passed, 3640 s
    PASS  clocks       10 of 10 items passed, 3641 s
    PASS  sdc          20 of 20 items passed, 3642 s
    PASS  gatesim      22 of 22 items passed, 3966 s
    PASS  ir           2 of 2 items passed, 4136 s
    PASS  drc          3 of 3 items passed, 4284 s
    PASS  mutants      2 of 2 items passed, 4508 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held the grade to its rows of run 028 (21 of 21 items),
and every figure equals run 028's: setup +23.8 / +104.6 / +144.9 ps at SS /
TT / FF, hold +21.2 / +12.2 / +7.6 ps in both modes, power 286.0 mW, IR
drop 2.44% (17.1 mV), clock skew 16.1 ps and latency 290.4 ps at SS.

Own checks and equivalence
--------------------------

::

    PASS   scan-shift      16 chains of 1664 to 1665 flops, 3346 shifts at 4.0 ns, every bit out after its chain's length
    PASS   scan-capture    26637 of 26637 scan flops compared, 0 mismatches, 9 of 9 clock gates both open and closed
    PASS   reset-state     in_ready 1 after edge 5 with rst_n high, 34 of 34 output beats of one codeword taken, 0 unlike the model's
    PASS   vt-mix          15.84% SLVT (17600 of 111120 cells; LVT 93520, RVT 0, other 0), limit 32%
    PASS   register-fanout largest 32 sinks, 0 of 26637 registers over 32
    PASS   clock-tree      insertion 309.6 to 326.4 ps (mean 315.9, limit 355), skew 16.8 ps (limit 30) at 26637 registers, slow corner
    PASS   layer-latency   39 cycles at 64 lanes, limit 40; at the macros in 11 runs, 42 codewords, largest 39 cycles
    PASS   floorplan-targets  21 items of scripts/check_layout.py
    8 passed, 0 failed
    equivalence: PASS, build/g1600/final/gateway_ldpc.v equals the RTL through build/g1600/synth/gateway_ldpc.v
    make signoff-1600: PASS
