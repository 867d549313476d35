057 CI of the mended RTL
========================

``make ci`` ran from a fresh clone of commit c711833 with an empty build folder
and ``THREADS=8``, beside the whole sign-off of run 056. It passed in 1,493 s
(24.9 minutes).

- Model check: the ROMs and every vector set, the new one_slip and undecodable
  sets included, regenerate byte for byte.
- Function checks of sign-off on release 2.1's RTL and on the low-power RTL:
  lock, design, bench, coverage and mutants passed. The mutants left one
  survivor on release 2.1's RTL (a two-port wrapper's read register held
  enabled, as before), and the own bench alone caught 90% on the low-power RTL,
  as at release 1.3. A mutant pass on commit 0e1eed2 had left a second survivor,
  a bit of the slip unit's word count inverted; the undecodable set's new
  codeword (commit c711833) catches it.
- ``make one-slip`` and ``make one-slip-low-power`` failed on four of 120
  codewords (half turns of columns 20, 22, 25 and 28), and CI went on because
  ``signoff/pending`` lists the miss:

  ::

      one slip: FAIL, release_1_1: 4 of 120 codewords wrong (column 20 state 2, column 22 state 2, column 25 state 2, column 28 state 2)
      one-slip: the miss is listed in signoff/pending under one_slip

- Lockstep, gates-open and gate pulse of both low-power revisions passed (11
  runs, 168,753 edges each, 52 gates opened and closed).
- The five flows ran side by side through detailed routing with their early
  sign-off and layout checks, and equivalence passed for all six netlists.
- The own checks passed, 7 of 7 on the 1.41 GHz part.

The routed DEFs of the 1.41 GHz part before and after ECO 1, the grade, both
low-power revisions and the compact part were byte for byte those of the
working build of run 055 (``cmp``). The floorplan change of commit dd78002
came after this run: it leaves the other four parts' layouts as they were and
moves the 1.41 GHz part to its frozen outline, which a fresh clone of dd78002
rebuilt byte for byte (run 058).
