M03 One slipped column in a noiseless codeword
==============================================

A noiseless codeword (every LLR at +7 or -7) with column 0 turned by a quarter
was decoded in iteration 0 and then lost. After iteration 0 every bit was
right and column 0's belief picked state 1. In iteration 1 healthy bits fell,
and by iteration 3 the word sat near its complement with every column half a
turn off. Of 480 such codewords, four for every column and state, the model
decoded 265.

Cause
-----

We traced the case with a short script that calls the model's layer update and
slip node in the decoder's order (not kept). Two things go wrong.

- At layer 7 of iteration 0, column 0's quadrant bits are still weak, and the
  checks that hold them send 0 to their 19 other columns. Those columns had
  reached 42 to 46, and with ``Q`` saturated at 31 the write-back leaves them at
  ``31 + 0``. In iteration 1 every layer subtracts its old message of 12 to 15
  from 31, and what Q could not hold is lost: the bit at column 24, element 17
  went 31, 19, 12, 10 in layers 1, 2 and 4. The weak bits spread, which is the
  decay that the limit of 15 on a check message was meant to stop.
- A half-turned column gives the columns that share its checks in aligned
  positions its own evidence, mirrored. With column 7 half-turned, columns 27
  and 31 had exactly its ``ev`` of (32, 224, 416, 224) in iteration 0 and took
  state 2 with it, as did column 9, and the columns then turned back and forth
  together.

Fix
---

Commit 0e1eed2 changes the model, the specification and the RTL together.
The write-back counts a saturated Q as 48, the value of ``P - R_old`` for a
posterior at 63 under a full check message of 15. In iterations 0 to 2 the
neighbour term of the half turn is -2048, so no column takes a half turn
before iteration 3. The raw slip metrics are divided by four before they are
normalized. Formats, iterations and cycle counts do not change.

Noiseless codewords with one slipped column, four random messages for every
column and state (seed 1, drawn with the channel's functions by a script not
kept), decoded by the model:

=========================  ======  ============  ==========  =========  ================
model                      all     quarter turn  half turn   wrong      clean parity
                                                             words      check on a wrong
                                                                        word
=========================  ======  ============  ==========  =========  ================
before, commit 4f116f3     265     238 of 320    27 of 160   215        not counted
after, commit 0e1eed2      473     320 of 320    153 of 160  7          1
without the value 48       352     250 of 320    102 of 160  128        13
without the half-turn bar  411     320 of 320    91 of 160   69         2
without the division       467     320 of 320    147 of 160  13         1
=========================  ======  ============  ==========  =========  ================

The last three rows take one part of the fix out at a time. With 20 messages
for every column and state (2,400 codewords), 2,354 decode. Of the 46 that
fail, 37 are half turns of columns 20 and 22, and the other nine are half
turns of columns 5, 9, 25, 27 and 36.

Columns 20, 21 and 22
---------------------

The quadrant masks of the 40 columns (elements ``4t`` and ``4t + 1``) have
syndromes of rank 22 only, and the masks of columns 20 and 22 add up to a
codeword. A half turn inverts a column's quadrant bits, so codeword c with
column 20 half-turned gives the same LLRs as codeword c + mask(20) + mask(22)
with column 22 half-turned, and column 21 half-turned the same as columns 20
to 22 half-turned under that other codeword. Each pair of readings has the
same number of state changes along the columns, which is all that the slip
model charges, so no decoder can tell which was sent. The node picks column 21
alone in every draw and loses most half turns of columns 20 and 22 (37 of 40
in the draw of 20 messages). Every other single half
turn has no reading of equal cost: the cheapest other one has two more slipped
columns.

Transient slips
---------------

The same runs as M02, on the mended model:

::

    python3 -m model --codewords 2000 --es-n0 15 --penalties 32 --slips transient --seed 1
    python3 -m model --codewords 2000 --es-n0 17 --penalties 32 --slips transient --seed 1

========  ===============================  ===============================
Es/N0 dB  M02, before                      M03, after
========  ===============================  ===============================
15        236, 11.8% (10.5 to 13.3%)       133, 6.7% (5.6 to 7.8%)
17        411, 20.6% (18.8 to 22.4%)       139, 7.0% (5.9 to 8.1%)
========  ===============================  ===============================

Failed codewords of 2,000 with the node on, with the 95% Wilson interval. No
codeword without slips failed at either point, before or after. Each point took
about 100 s.

On 1,000 transient codewords of the same kind, the parts of the fix each
count: at 15 and 17 dB the mended model lost 76 and 77, and 80 and 114 without
the value 48, 93 and 140 without the half-turn bar, and 124 and 128 without the
division. The model before the fix lost 128 and 226. On 1,000 codewords without
slips at 13 dB, 209 failed against 210 before, and none at 14, 16 or 18 dB.

RTL
---

The vectors were regenerated. The clean, workload, config_status, extreme and
reset_after sets are byte for byte those of before, and every bench run passes
on the mended RTL. The one_slip run, whose expected output is the sent message
and the applied states rather than the model's, had 56 of 120 codewords wrong
before and has 4 now: half turns of columns 20, 22, 25 and 28, bit for bit as
the model gives them (the model was checked against the run's expected
output). Column 22's comes out as the column-20 reading with a
clean parity check. The run is the own check ``make one-slip``, which fails on
these four; signoff/pending lists the miss.

Not run
-------

- Persistent and late slips beyond one draw of 1,000 persistent-slip codewords
  at 13 to 18 dB (793 to 981 lost, 826 to 995 before); most columns are slipped
  there, which the node cannot recover (run M01).
- A search for a decoder that recovers the half turns of columns 25, 28 and 36
  in every message; the slip node decides each column from local evidence, and
  those columns' evidence mirrors onto columns 20 and 22.
