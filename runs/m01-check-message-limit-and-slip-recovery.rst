M01 Check-message limit and slip recovery in the model
======================================================

The first model, written from the specification as it then stood, decoded clean
codewords by iteration 3 and then lost them. With check messages up to 29, a
converged posterior reaches 60, and Q saturates at 31, so it can no longer hold
what the column's other checks gave. One weak check drags its columns down, the
loss spreads, and the word ends on its complement, which is also a codeword.

Fix
---

The magnitude of a check message is limited to 15 (commit bd7a8ca). We ran
``python3 -m model --codewords 40 --es-n0 13 15 17 --penalties 32`` (seed 1)
with the limit at 29, 23, 19, 15 and 11. Failed codewords of 40, without slips
and with the slip node on:

=========  ====  ====  ====  ====  ====
Es/N0 dB   29    23    19    15    11
=========  ====  ====  ====  ====  ====
13         27    8     8     8     8
15         14    0     0     0     0
17         2     0     0     0     0
=========  ====  ====  ====  ====  ====

Any limit from 11 to 23 removes the decay. We kept 15, in the middle of that
range, which holds a posterior at most 31 + 15 = 46, well inside its 63.

Slip recovery
-------------

``python3 -m model --codewords 40 --es-n0 15 17 --penalties 32 --slips S`` for
three kinds of slip, bit errors with failed codewords in brackets:

==============================  ========  ================  =================
slips                           Es/N0 dB  slip node on      slip node off
==============================  ========  ================  =================
transient, 1 to 3 columns       15        0 (0)             3,617 (27)
transient, 1 to 3 columns       17        4,928 (5)         3,869 (8)
late, from column 30 to 39 on   15        1,038 (17)        1,864 (37)
late, from column 30 to 39 on   17        2,071 (9)         3,747 (31)
persistent, from column 8 on    15        9,749 (35)        9,806 (39)
persistent, from column 8 on    17        12,253 (35)       11,498 (38)
==============================  ========  ================  =================

The slip node recovers most codewords whose slipped columns are few, and it
cannot recover a codeword of which most columns are slipped. Then most checks
see wrong quadrant bits, the extrinsic evidence carries no information about
the slip, and nothing else in the code tells the four states apart. The slip
penalty changed little between 8 and 128. Without slips, the node never cost
a codeword in these runs.
