032 Grade 1600: make signoff-1600 from the landed commits
=========================================================

Runs 026 to 031 name commits 74d5a30, d7bb9df, 18545e5, df15ca8, 49b3bd0
and 88bff37, which are not in the project's history: the grade's files
landed instead as commits 17ebf6f (tools), 72b5bea (constraints and flow),
8cd579c (the grade's build and configuration) and bc1fcb8 (the grade's rows
in ``runs/signoff.csv``). This run builds the landed commits from nothing,
so that every figure of release 1.2 names a commit in the history.

make signoff-1600
-----------------

One ``make signoff-1600 THREADS=8`` from a fresh clone of commit bc1fcb8
with an empty build folder (``build`` a link to an empty cache folder),
``SIGNOFF_JOBS=4`` by default, on this machine's 15 cores. It built release
1.0 through routing and ECO 1, then the grade from synthesis through
routing in ``build/g1600``, its GDS, views and views check, the whole
sign-off of ``signoff/gateway_ldpc_1600.toml``, the eight own checks and
equivalence, and ended in ``make signoff-1600: PASS`` after 2,795 s (46.6
minutes).

::

    views check: PASS
    PASS  frozen       4 of 4 items passed, 239 s
    PASS  slack        36 of 36 items passed, 984 s
    PASS  gatesim      22 of 22 items passed, 1741 s
    PASS  drc          3 of 3 items passed, 2103 s
    PASS  mutants      2 of 2 items passed, 2284 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    8 passed, 0 failed
    equivalence: PASS, build/g1600/final/gateway_ldpc.v equals the RTL through build/g1600/synth/gateway_ldpc.v
    make signoff-1600: PASS

Every other check of the sign-off passed too (30 in all), and every figure
equals run 030's: setup +23.8 / +104.6 / +144.9 ps at SS / TT / FF, hold
+21.2 / +12.2 / +7.6 ps in both modes, shift setup +1,787.3 ps at SS,
power 286.0 mW, IR drop 2.44% (17.1 mV), clock skew 16.1 ps and latency
290.4 ps, 100,543 synthesized and 111,120 routed cells, 17,054.5 um2 of cell
area, 840,901 um of wire. The own checks gave run 030's lines: 15.84% SLVT
(17,600 of 111,120 cells), largest register fanout 32, clock tree 309.6 to
326.4 ps with 16.8 ps of skew, 16 chains of 1,664 to 1,665 flops shifted,
26,637 of 26,637 flops and 9 of 9 clock gates captured, layer latency 39
cycles.

The 1.41 GHz part
-----------------

Beside it, ``make route eco THREADS=8`` from a fresh clone of commit
b89bfe6 (release 1.1, before the grade) with an empty build folder. Its
synthesized netlist, release 1.0's routed DEF and ECO 1's routed DEF are
byte for byte those that this run's clone of bc1fcb8 built (``cmp``), so the
grade's changes leave releases 1.0 and 1.1 as they were.

On that clone's ECO database, ``signoff run signoff/gateway_ldpc_eco.toml
--only slack,sdc,constrained,exceptions,clocks -j 4`` with the landed
``func.sdc`` and configuration gave release 1.1's figures of run 022::

    PASS  slack        36 of 36 items passed, 426 s
    PASS  exceptions   3 of 3 items passed, 1210 s
    PASS  constrained  19 of 19 items passed, 1211 s
    PASS  clocks       10 of 10 items passed, 1211 s
    PASS  sdc          20 of 20 items passed, 1212 s
    figures: period_ns=0.709 setup_slack_ns=0.053169 hold_slack_ns=0.007118 timed_endpoints=1.3741e+05 exceptions=1 excepted_endpoints=0

The whole sign-off of release 1.1 was not run again; its other checks read
the layout, the RTL and the bench, which are byte for byte those of b89bfe6.

CI
--

``.ci/run`` from a fresh clone of bc1fcb8 under ``env -i`` with an empty
HOME passed in 762 s (12.7 minutes), with run 033 beside it. Its grade DEF
and ECO DEF are byte for byte this run's, and its grade route check read
+17.2 ps of setup at SS and +7.1 ps of hold at FF, with no router
violation.

After the documents landed, ``.ci/run`` passed again in the same way from a
fresh clone of 99b4ff6 in 656 s (10.9 minutes), with the timing-only
sign-off above beside it.
