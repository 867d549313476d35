052 Release 1.5: make signoff-compact from a fresh clone of 5e7b105
====================================================================

``make signoff-compact THREADS=8`` ran from a fresh clone of commit 5e7b105,
which holds the derivative's rows in ``runs/signoff.csv`` from run 050, with
an empty build folder (a new folder under ``/var/cache`` behind the clone's
``build`` link). It built release 1.0 and ECO 1, then the derivative from
synthesis through routing, GDS, the hand-off views and their check, and ran
the whole sign-off, the own checks, the lockstep against release 1.1, the
bench with the gates held open, the gate pulse check and equivalence. It
took 2,754 s (46 minutes) and passed::

    views check: PASS
    SIGNOFF PASS gateway_ldpc_low_power_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    8 passed, 0 failed                                              (own checks)
    lockstep: PASS, 11 runs, 164267 edges compared, every output equal to release 1.1's
    gates open: PASS, 11 runs
    gate pulse: PASS, +test=workload, 52 gates seen, 52 opened, 52 closed, 470717 pulses checked, 0 errors
    equivalence: PASS, .../fresh15c_build/compact/final/gateway_ldpc.v equals the RTL through .../compact/synth/gateway_ldpc.v
    make signoff-compact: PASS

The sign-off's record check compared its 21 figures with the rows of run 050
and passed, and every figure equals run 050's::

    figures: ... die_area_um2=30851 core_area_um2=30051 cell_area_um2=17027 wire_length_um=8.4989e+05
             power_mw=201.87 period_ns=0.709 setup_slack_ns=0.028367 hold_slack_ns=0.007743 ...

The clone's routed DEF equals run 050's byte for byte, so run 050's
measurements (utilization, congestion, spans, timing classes) hold for this
build. The mutant check left survivor 22 alone (``read_pending`` stuck at 1
in a check-state wrapper), with 90.0% by the design's own bench, and the DRC
deck ran on 65 of the die's 325 windows.
