022 Release 1.1
===============

``make release`` ran ``signoff run signoff/gateway_ldpc_eco.toml --release -j 4
--out build/signoff_eco_release`` on the build of run 021, in the same clone at
commit 94a4574, with nothing in ``signoff/pending``. It took 4,061 s (68
minutes) and ended in SIGNOFF PASS with the release bars, nothing open
(``release`` true in ``report.json``).

::

    PASS  frozen       7 of 7 items passed, 715 s
    PASS  slack        36 of 36 items passed, 1181 s
    PASS  bench        14 of 14 items passed, 1338 s
    PASS  power        3 of 3 items passed, 2786 s
    PASS  rtl          7 of 7 items passed, 3389 s
    PASS  gatesim      22 of 22 items passed, 3454 s
    PASS  ir           2 of 2 items passed, 3555 s
    PASS  drc          3 of 3 items passed, 3887 s
    PASS  mutants      2 of 2 items passed, 4051 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals that of run 021: setup +53.2 ps at SS, hold +7.1 ps at FF
in both modes, shift setup +498.7 ps at SS on the ``scan_en`` path, static
drop 2.20% (15.4 mV), power 258.5 mW at TT, clock skew 18.2 ps, and the frozen
figures 2 cells added, 0 moved and 3 nets rerouted against goals of 2, 0 and
3. The DRC deck again judged 76 of the die's 378 windows, and the rest were not
judged. Release 1.0's configuration was not run again on this build.
