051 Release 1.5: make signoff-compact from a clone without the record's rows
=============================================================================

``make signoff-compact THREADS=8`` ran from a fresh clone of commit 279057c
with an empty build folder. It built release 1.0 and ECO 1 (the database that
the ``[frozen]`` table compares), then the derivative through routing, GDS,
the views and their check, the whole sign-off, the own checks, the lockstep,
the bench with the gates held open, the gate pulse check and equivalence, in
2,516 s. It ended in ``make signoff-compact: FAIL``, on the sign-off's record
check alone::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gateway_ldpc_low_power_compact: run once with --record, and commit it
    SIGNOFF FAIL gateway_ldpc_low_power_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The clone was taken while run 050 was writing the derivative's rows, which
commit 5e7b105 holds; run 052 repeats the target from that commit. Everything
else passed, with the figures of run 050:

- the views check (models within 3.0 ps of the layout at SS, TT and FF in both
  modes, none of the abstract's 4,457 M7 shapes inside the 41 bands)
- the other 29 sign-off checks, ``[frozen]`` with its pin order among them
- the 8 own checks, the lockstep against release 1.1 (11 runs, 164,267 edges,
  every output equal), the gates-open bench (11 runs), the gate pulse check
  (52 gates opened and closed, 470,717 pulses, 0 errors) and equivalence

The clone's routed DEF equals run 050's byte for byte.
