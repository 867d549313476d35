M02 Transient slips by Es/N0
============================

In run M01 the slip node lost 5 of 40 codewords with transient slips at 17 dB
and none at 15 dB. We reran that row with 2,000 codewords per point, each Es/N0
in its own process on one core:

::

    python3 -m model --codewords 2000 --es-n0 15 --penalties 32 --slips transient --seed 1
    python3 -m model --codewords 2000 --es-n0 17 --penalties 32 --slips transient --seed 1

The two processes decode the same codewords under the same slip states,
because the model draws both before its Es/N0 loop and seeds only the noise
with the Es/N0. A point took 5 minutes at 15 dB and 6 at 17 dB. Failed
codewords of 2,000, with the 95% Wilson interval, and information-bit errors:

========  ===============================  ===============================  ==================
Es/N0 dB  slips, node on                   slips, node off                  no slips, on, off
========  ===============================  ===============================  ==================
15        236, 11.8% (10.5 to 13.3%),      1,443, 72.2% (70.1 to 74.1%),    0, 0
          52,563 bits                      154,424 bits
17        411, 20.6% (18.8 to 22.4%),      846, 42.3% (40.2 to 44.5%),      0, 0
          249,610 bits                     334,436 bits
========  ===============================  ===============================  ==================

The difference is real. Without slips no codeword failed at either point (0 of
2,000, at most 0.2%), so the decoder does not fail at these points without
slips. M01's 0 of 40 at 15 dB was a low draw. Its 40 codewords held ten
half-turn slips, of which the rates below would lose about three. A second seed
at 17 dB lost 108 of 500 at penalty 32 (21.6%), with
``--codewords 500 --es-n0 17 --penalties 8 32 128 255 --seed 2``.

Which slips fail
----------------

Almost every failure has a half-turn slip (state 2). Failed codewords by slip,
node on, seed 1:

==================================  =====  =====  =====
slip                                drawn  15 dB  17 dB
==================================  =====  =====  =====
state 2, one column                 214    27     116
state 2, two columns                205    36     111
state 2, three columns              233    168    169
state 1 or 3, one to three columns  1,348  5      15
==================================  =====  =====  =====

The excess at 17 dB is in half turns of one or two columns. A half turn
inverts both quadrant bits of every symbol in the column, so all 32 of them
arrive wrong, against 16 for a quarter turn.

Cause
-----

We traced the failing codewords with a short script that calls the model's
layer update and slip node in the decoder's order. It reproduces the model's
decode bit for bit and is not kept in the repository.

Codeword 13 of the seed-1 run at 17 dB has column 14 half-turned. At the
write-back of layer 7 in iteration 0, columns 12 and 16 have all 32 quadrant
bits of ``P_new`` on the right side, and column 30 all but one. They share
checks with column 14, whose wrong quadrant bits arrive at the full LLR of 7,
and those checks send them messages against their own channel LLRs. Their
extrinsic evidence ``E`` therefore points the other way from ``Lam_0`` on most
bits, which is what a half turn looks like. Column 12 gets ``ev = (149, 217,
285, 217)`` against ``nb = (0, -64, -128, -64)``, so ``B = (-8, -4, 0, -4)``,
and the write-back ``sat7(E + Leff_new)`` with that weak belief leaves 31 of
its 32 quadrant bits wrong. The decoder recovers to 10 wrong bits after
iteration 2, but in iteration 3 all twenty odd columns move to state 2 at the
write-back of layer 6. The codeword ends with 39 of its 40 columns half a turn
from the truth and 1,517 bits wrong.

We call such a column a false slip, one that was not slipped but has an
estimate other than 0. Of the 652 codewords with a half turn, after the first
iteration:

==========  =========  ============  ======  ====================  ===============  ===================
Es/N0 dB    LLR scale  at the limit  failed  with a false slip     failed of these  false-slip columns
==========  =========  ============  ======  ====================  ===============  ===================
15          0.25       51%           236     365                   174              804
17          0.25       87%           411     622                   395              3,857
17          0.158      51%           228     524                   217              2,073
15          0.396      82%           251     554                   243              2,431
==========  =========  ============  ======  ====================  ===============  ===================

The first two rows are the runs above. At 17 dB the node finds the real half
turn sooner (437 against 213 of the 652 after the first iteration), but it
marks almost five times as many healthy columns, and only 1 of the 30 half-turn
codewords without a false slip failed. The false slips spread from iteration to
iteration. In 112 of the failures at 17 dB (22 at 15 dB) at least 30 columns
end half a turn from the truth. The complement of the sent codeword with every
column half-turned explains every quadrant bit and contradicts only bits 2 and
3, and three check messages of up to 15 outweigh a channel LLR of 14, so that
end point holds the decoder once it is near.

The Es/N0 enters through the LLRs. The channel model scales them by a fixed
0.25 and clips them to the range -7 to 7, which puts 87% of them at the limit
at 17 dB and 51% at 15 dB. With nearly every input at 7, a check that holds one
wrong quadrant bit sends a message of the full 12 (14 - 2) against each of its
19 other bits. At 15 dB the smallest of the other inputs, and with it the
message, is usually smaller. The last two rows come from the same script with
the scale changed. At 17 dB with a scale of 0.158 (0.25 x 10^-0.2), which gives
the LLRs their 15 dB statistics, 228 codewords failed, as many as at 15 dB. The
limit alone does not explain all of it, because 15 dB with a scale of 0.396
puts 82% at the limit and lost only 251.

The penalty is not the cause either. At 17 dB, seed 2, 500 codewords, the node
lost 173 codewords at penalty 8, 108 at 32, 144 at 128 and 221 at 255.

Verdict
-------

We found no fault in the model. In the traced cases the evidence sums, the
neighbour terms with penalty 32, the normalization, the marginalizer and the
write-back give what the specification's Slip node section says, and the RTL is
bit-exact to the model, so neither changes. The loss is a limit of the method.
A column's evidence sums extrinsic messages from checks that it shares with a
slipped column, and in iteration 0 only the neighbour term (128 for a half
turn between two existing neighbours) stands against a false half turn. It grows
with Es/N0 because more of the engine's 4-bit input LLRs sit at their limit.

Not run
-------

- Other seeds at 15 dB, and late or persistent slips with more than 40
  codewords.
- Any remedy in the model, such as a larger cost for a half turn in iteration
  0. A demapper scale that clips fewer LLRs at high Es/N0 was only tried as
  the two scale rows above.
- The RTL. Model and vectors are unchanged, so the bench was not rerun for
  this record.
