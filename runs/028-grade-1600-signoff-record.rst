028 Grade 1600: whole sign-off of run 027 with --record
=======================================================

.. note:: The commits that this record names are not in the
   project's history; the same files landed as commits 17ebf6f to bc1fcb8,
   and run 032 repeats the build from there.

The whole sign-off of ``signoff/gateway_ldpc_1600.toml`` on run 027's
database (``build/g1600``), with ``--record``, so that the grade gets its own
rows in ``runs/signoff.csv``.

Run
---

``signoff run signoff/gateway_ldpc_1600.toml --record -j 4 --out
build/signoff_1600_record`` from the working tree of commit 18545e5, whose
uncommitted changes were documents and the picture target of df15ca8, in
78 minutes. The configuration still named the shift constraints at
``build/g1600/constraints/shift.sdc``, which the working build held from the
grade's first make rules with the same content as the copy's
``build/g1600/source/constraints/shift.sdc``; a fresh clone's CI showed that
path missing, and commit 49b3bd0 names the copy's file. The figures do not
depend on the path. ``make signoff-1600`` from a fresh clone (run 029) runs
the committed configuration.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 141 s
    PASS  placement    4 of 4 items passed, 141 s
    PASS  design       14 of 14 items passed, 151 s
    PASS  structure    6 of 6 items passed, 160 s
    PASS  grid         7 of 7 items passed, 180 s
    PASS  coverage     9 of 9 items passed, 461 s
    PASS  frozen       4 of 4 items passed, 507 s
    PASS  crossings    4 of 4 items passed, 655 s
    PASS  lvs          7 of 7 items passed, 734 s
    PASS  equiv        6 of 6 items passed, 1088 s
    PASS  macros       15 of 15 items passed, 1466 s
    PASS  bench        14 of 14 items passed, 1568 s
    PASS  electrical   13 of 13 items passed, 1665 s
    PASS  parasitics   3 of 3 items passed, 1669 s
    PASS  slack        36 of 36 items passed, 1682 s
    PASS  corners      11 of 11 items passed, 1683 s
    PASS  power        3 of 3 items passed, 1817 s
    PASS  routing      6 of 6 items passed, 2900 s
    PASS  rtl          7 of 7 items passed, 3114 s
    PASS  ir           2 of 2 items passed, 3397 s
    PASS  gatesim      22 of 22 items passed, 3870 s
    PASS  exceptions   3 of 3 items passed, 4332 s
    PASS  constrained  19 of 19 items passed, 4335 s
    PASS  clocks       10 of 10 items passed, 4336 s
    PASS  sdc          20 of 20 items passed, 4336 s
    PASS  drc          3 of 3 items passed, 4462 s
    PASS  mutants      2 of 2 items passed, 4681 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gateway_ldpc_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote 19 figures (``bench_*``, ``synth_cells``, die, core
and cell area, wire length, power, period, setup and hold slack, timed and
excepted endpoints, exceptions and the cycle goals), committed as 88bff37.

Figures
-------

==============================  =============  =============  =============
figure                          SS             TT             FF
==============================  =============  =============  =============
setup, ``func``                 +23.8 ps       +104.6 ps      +144.9 ps
hold, ``func``                  +21.2 ps       +12.2 ps       +7.6 ps
hold, ``shift``                 +21.2 ps       +12.2 ps       +7.6 ps
setup, ``shift``                +1,787.3 ps
clock arrival at the registers  290.4 ps       216.2 ps       174.1 ps
==============================  =============  =============  =============

Clock skew 16.1 ps and clock slew 31.1 ps (sign-off's clocks), port skew
9.0 ps. Power at TT with the workload at 625 ps 286.0 mW (macros 189.5,
clock 20.2, leakage 2.7); static IR drop 2.44% (17.1 mV). 111,120 placed
cells, 100,484 logic cells, 26,062 registers; cell area 17,054.5 um2,
utilization 72.2%; wire length 840,901 um; 137,068 timed endpoints; 0 DRC
violations in the judged windows; mutants 96.7% (29 of 30, as in release
1.1).

Slack through each port group on sign-off's SPEF (``make timing-classes``
with ``CLASSES_SPEF_DIR`` set to this run's parasitics, setup / hold in ps)::

    port: LLR input:   SS 72.7 / 47.1, TT 148.2 / 31.6, FF 190.0 / 17.6
    port: in_ready:    SS 49.6 / 136.5, TT 114.2 / 99.8, FF 150.3 / 78.3
    port: out_ready:   SS 27.5 / 66.8, TT 104.6 / 44.0, FF 145.3 / 29.8
    port: output data: SS 35.9 / 83.9, TT 116.5 / 59.0, FF 158.6 / 43.3
    port: reset:       SS 71.1 / 27.7, TT 144.9 / 23.3, FF 185.4 / 17.3
    port: test inputs: SS 70.2 / 45.1, TT 145.4 / 28.0, FF 188.5 / 17.8

Beside this run ``make ci`` passed from a fresh clone of commit 49b3bd0
with an empty HOME in 1,461 s (24.4 minutes), with this sign-off running
beside it; the grade's flow in that clone gave a DEF byte for byte equal to
run 027's.
