066 CI of releases 2.1 to 2.5
=============================

``make ci`` ran from a fresh clone of commit 2a93ffa with an empty build folder
and ``THREADS=8``, with nothing beside it, and passed in 1,108 s (18.5
minutes). The model check, the function checks of sign-off on both RTL copies,
lockstep, gates-open and gate pulse of both low-power revisions, the five flows
with their early sign-off and layout checks, equivalence of all six netlists and
the own checks passed. ``make one-slip`` and ``make one-slip-low-power`` failed
on their four half turns, and CI went on because ``signoff/pending`` lists
``one_slip``.

The routed DEFs of the 1.41 GHz part before and after ECO 1, the grade, both
low-power revisions and the compact derivative were byte for byte those of the
working builds on which releases 2.1 to 2.5 were signed off (``cmp``).
