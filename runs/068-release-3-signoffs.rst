068 to 072 Whole sign-offs of releases 3.1 to 3.5
==================================================

Each part's whole sign-off ran once with ``--record`` and ``-j 8`` on run
067's build, one at a time, after a make of its layout targets that rebuilt
nothing and refreshed the part's copy of the bench and vectors (commit 9a1bd4c,
whose RTL and vectors are those of commit faf09bb). Each passed on its first
run:

::

    run 068  SIGNOFF PASS gateway_ldpc_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run 069  SIGNOFF PASS gateway_ldpc_1600_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run 070  SIGNOFF PASS gateway_ldpc_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run 071  SIGNOFF PASS gateway_ldpc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    run 072  SIGNOFF PASS gateway_ldpc_low_power_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===========  ===========  ===========  ===========  ===========
figure                          3.1, run 071 3.2, run 070 3.3, run 068 3.4, run 069 3.5, run 072
==============================  ===========  ===========  ===========  ===========  ===========
setup at SS                     +35.6 ps     +23.3 ps     +15.8 ps     +26.0 ps     +27.0 ps
hold at FF, both modes          +6.7 ps      +7.1 ps      +6.8 ps      +7.2 ps      +7.5 ps
shift setup at SS               +501.9 ps    +1,763.1 ps  +1,748.2 ps  +1,761.5 ps  +1,753.0 ps
power at TT, workload           258.6 mW     291.4 mW     203.0 mW     227.1 mW     200.9 mW
static IR drop                  2.20%        2.44%        2.02%        2.25%        1.84%
run time                        1,385 s      1,530 s      1,514 s      1,387 s      1,405 s
==============================  ===========  ===========  ===========  ===========  ===========

Against releases 2.1 to 2.5, the 1.41 GHz part's hold slack at FF rose from
+2.4 ps to +6.7 ps and its setup slack from +21.2 ps to +35.6 ps. The low-power
revision's setup slack fell from +29.7 ps to +15.8 ps. The power limits (225 mW
for 3.3 and 3.5, 235 mW for 3.4) hold with 22.0, 7.9 and 24.1 mW to spare. The
bench ran its 15 runs, the half_turns run among them, and the mutants left the
known survivor, a two-port wrapper's read register held enabled. The rtl check
rested 10 to 13 of about 84,000 compare points on random runs, the syndrome
counter bits as before. The own checks (eight on each part) and equivalence of
every routed netlist with the RTL passed on the same builds.

The 1.41 GHz part ran beside CI (run 073), which slowed it but does not change
its results.

Not run
-------

``make signoff-*`` and ``make release-*`` from fresh clones (the release bars),
the timed scan capture tests and ``make timing-classes``.
