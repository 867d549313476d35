058 Fresh clone of the frozen outline
=====================================

``make route eco`` ran from a fresh clone of commit dd78002 with an empty build
folder and ``THREADS=8``, beside a whole sign-off, and took 164 s. The routed
DEFs of the 1.41 GHz part before and after ECO 1 were byte for byte those of the
working build on which release 2.1's sign-off ran (``cmp``), with the die at
263.52 x 131.76 um and the route checks at +17.4 ps setup at SS and +7.1 ps hold
at FF.

``make route-1600`` and ``make route-compact`` then ran in the same clone, one
after the other with ``THREADS=8`` (561 s for both). Their routed DEFs were byte
for byte those of run 055's working build, on which releases 2.2 and 2.5 were
signed off, so the outline setting leaves them as they were.

Not run from this clone: the low-power revisions, the GDS, the views and their
check, the own checks and the sign-off, which ran on the working build.
