073 CI of releases 3.1 to 3.5
=============================

``.ci/run`` ran ``make ci`` from a fresh clone of commit 9a1bd4c with an empty
build folder, an empty ``HOME`` and ``THREADS=8``, beside the whole sign-offs
of runs 071 and 072, and passed in 1,605 s (26.8 minutes).

- Model check: the matrix checks pass on the search's matrix and reject the
  stored table of commit 1bad834 on the half turns of columns 20 and 22, and
  the ROMs and every vector set regenerate byte for byte.
- Function checks of sign-off on the RTL and on the low-power RTL passed.
- ``make one-slip`` and ``make one-slip-low-power``: 120 of 120 codewords.
- Lockstep, gates-open and gate pulse of both low-power revisions passed, 12
  runs each, the half_turns run among them.
- The five flows with their early sign-off and layout checks, equivalence of
  all six netlists and the own checks passed.

The routed DEFs of the 1.41 GHz part before and after ECO 1, the grade, both
low-power revisions and the compact derivative were byte for byte those of the
working builds on which runs 068 to 072 signed them off (``cmp``).
