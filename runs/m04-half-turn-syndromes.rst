M04 Half-turn syndromes of the matrix
=====================================

A half turn of column 20 read exactly as a half turn of column 22 under another
message, and a half turn of columns 20 to 22 together as column 21 alone. In
the bench, both messages of such a pair gave identical input beats, and the
engine returned one of them with the parity flag set.

Cause
-----

A half turn inverts elements 4t and 4t + 1 of every symbol of a column. In
each layer of the column, the syndrome of that pattern depends only on the
circulant's shift mod 4. In the matrix of seed 2560 (commit 1bad834), columns
20 and 22 both lie in layers 1, 3, 5 and 7, with shifts 0, 1, 0 and 2 mod 4 in
both. Their half turns therefore had the same syndrome, and the two patterns
together formed a codeword. The search checked weights, 4-cycles and ranks,
and nothing that a slip could turn into another codeword. The table is kept as
``tests/cases/checks/matrix_half_turn_twins.txt``.

Fix
---

``model/matrix.py`` now rejects, in its search and in ``check_matrix``:

- two columns whose half-turn syndromes differ in fewer than 64 checks;
- two quadrant-bit patterns (bit b of every symbol of a column) with the same
  syndrome, a codeword of weight 32;
- a half turn whose syndrome is that of one quadrant bit of two other columns,
  a codeword of weight 64.

Each rule comes from a shift set that failed in the model. The first twin-free
set held columns 12 and 20 at distance 32 and lost 48 of 320 noiseless half
turns (8 per column). The next set had the weight-64 codeword of columns 37,
19 and 39, and a half turn of column 37 ended on it with a clean parity check
in 5 of 16 messages. A later set had bit 1 of column 8 against bit 0 of column
38, and a half turn of column 8 ended on that weight-32 codeword twice in 16.

The search keeps the first assignment of columns to layers whose shifts reach
both ranks, and draws only shifts for it, so the layers, read and write orders,
free parity bits and cycle counts are those of before. ``model.draw_study``
decoded the first 14 shift sets that pass every check (commit e54c515):

====  ==========  ==========  ============  ======================  ======================
set   half turns  quarter     columns 20    transient 15 dB,        transient 17 dB,
                  turns       to 22         lost / clean parity     lost / clean parity
====  ==========  ==========  ============  ======================  ======================
0     633 / 640   640 / 640   13 / 16       57 / 0                  77 / 1
1     639 / 640   640 / 640   2 / 16        66 / 0                  65 / 0
2     640 / 640   640 / 640   0 / 16        70 / 1                  81 / 2
5     563 / 640   640 / 640   16 / 16       78 / 0                  78 / 1
9     639 / 640   640 / 640   13 / 16       61 / 2                  58 / 0
13    637 / 640   640 / 640   15 / 16       75 / 3                  73 / 2
====  ==========  ==========  ============  ======================  ======================

Six of the 14 rows are shown, and the run prints all of them. The noiseless
sets use seed 1, and the transient ones are 1,000 codewords of
``python3 -m model --slips transient --seed 1``. Sets 9 and 13 recover the
most noiseless codewords (652 of 656), and set 9 loses fewer transient
codewords, so ``DRAW`` is 9. Since the choice was made on these draws, the
figures below come from seed 2.

Results
-------

::

    python3 -m model.slip_study noiseless --per-state 16 --seed 2 [--matrix FILE]
    python3 -m model.slip_study columns --columns 20 21 22 --state 2 --codewords 64 --seed 2 [--matrix FILE]
    python3 -m model.slip_study transient --codewords 2000 --es-n0 15 --seed 2 [--matrix FILE]
    python3 -m model.slip_study transient --codewords 2000 --es-n0 17 --seed 2 [--matrix FILE]

``--matrix`` names the stored table of commit 1bad834 for the column before:

==========================================  ==============================  ==============================
codewords, slip node on, penalty 32         before (commit 1bad834)         after (commit e54c515)
==========================================  ==============================  ==============================
one slipped column, quarter turns           1,280 of 1,280                  1,280 of 1,280
one slipped column, half turns              608 of 640, 28 of the losses    638 of 640 (columns 2 and 29)
                                            in columns 20 and 22
wrong with a clean parity check             1                               0
columns 20 to 22 half-turned                0 of 64                         54 of 64
wrong with a clean parity check             64                              0
transient slips at 15 dB, lost of 2,000     140, 7.0% (6.0 to 8.2%)         129, 6.5% (5.5 to 7.6%)
wrong with a clean parity check             13, 11 of them only in          4, in columns 20 and 31
                                            columns 20 and 22
transient slips at 17 dB, lost of 2,000     159, 8.0% (6.8 to 9.2%)         99, 5.0% (4.1 to 6.0%)
wrong with a clean parity check             22, 16 of them only in          1, in columns 20 and 31
                                            columns 20 and 22
==========================================  ==============================  ==============================

Intervals are 95% Wilson intervals. On run M03's own draw (seed 1), the
transient losses are 125 (6.2%) at 15 dB and 106 (5.3%) at 17 dB, against 133
and 139 there. The four wrong words at 15 dB all come from half turns of
columns 35 to 37 that the node read as half turns of 31, 35, 37 and 39 with
two single-bit patterns, a codeword of weight 160 that no check of the search
covers. Without slips (``python3 -m model --codewords 1000 --es-n0 13 14 16
18 --slips transient --seed 1``), 202 of 1,000 codewords failed at 13 dB
against 209 in M03, and none at 14, 16 or 18 dB.

RTL
---

The schedule and column ROMs were regenerated and the vector sets with them.
The sign-off's bench passed on the new RTL with 14 of 14 runs, at 2,109 cycles
a codeword, 2,113 cycles of latency and a layer latency of 39, as before.
``make one-slip`` decodes 120 of 120 noiseless codewords of the one_slip set
with their slip states, against 116 before, so the pending row is gone.

Not run
-------

- A search of the matrix space beyond the first 14 passing shift sets, or of
  other assignments of columns to layers, which would change the schedule.
- Dependencies of five or more quadrant-bit patterns; every set drawn had some
  of four, and the weight-160 codeword above has six.
