056 First whole sign-off of the mended RTL
==========================================

The whole sign-off of the 1.41 GHz part with ECO 1 ran with ``--record`` on
run 055's layout, built from commit eb93b57. It failed one goal:

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail die_area_um2: 35007 (at most 34722)
    SIGNOFF FAIL gateway_ldpc_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: setup +46.2 ps at SS, hold +8.4 ps, 260.5 mW at TT,
the bench, coverage, mutants and equivalence.

Cause
-----

The floorplan derived the die from the synthesized area, taking the height
step whose utilization lay nearest 62%. The mended slip unit and write-back
give the 1.41 GHz part 13,915.6 um2 of cells where release 1.1 had about
13,800 um2, and the nearest step moved from 131.76 um to 132.30 um: a die of
264.60 x 132.30 um, 35,007 um2, over the limit of 34,722 um2, and a new pitch
for the DSP's array. The other four parts synthesized a little smaller and kept
their outlines.

Fix
---

Each part keeps its frozen outline: ``FLOW_DIE_HEIGHT``, 131.76 um unless set,
and 124.20 um for the compact derivative (commit dd78002). The floorplan prints
the utilization that the cells give, and the floorplan check holds it to the
part's target within a point. The 1.41 GHz part starts at 62.43% and routed
again with +17.4 ps setup at SS and +7.1 ps hold at FF in the flow's route
checks, no router violation, and the views check passed. The other parts'
layouts do not change, and their sign-offs went ahead on run 055's builds.
