Gateway-LDPC specification
==========================

Gateway-LDPC is one decoder engine of a 100G coherent access DSP, which places 96 of them after its demapper. It decodes a rate-0.8 quasi-cyclic LDPC code of 2,560 bits by layered offset min-sum in exactly 12 iterations, and it tolerates 90-degree phase slips of the 16QAM constellation by keeping a four-state slip belief for every column of the code. The engine is one flat hard macro in ASAP7 at 1.41 GHz (709 ps) with 19 SRAM macros, and a 1.6 GHz grade (625 ps) of the same RTL, outline and pins is built beside it (see Speed grade 1600). Low-power revisions of both (releases 1.3 and 1.4) and a compact derivative of the low-power 1.41 GHz part in a smaller outline (release 1.5, see Compact derivative) are built from a patched copy of the same RTL. The Python model in ``model/`` is the bit-exact reference for everything below, and ``doc/interface.rst`` specifies what is seen at the ports.

Names
-----

=================================  =====================================================
item                               name
=================================  =====================================================
level (top module)                 ``gateway_ldpc``
clock                              ``clk``
reset                              ``rst_n``, active low, synchronous to ``clk``
modes                              ``func`` (709 ps) and ``shift`` (scan shift and capture, 4.0 ns)
port prefixes                      ``in_`` LLR input, ``out_`` output, ``scan_`` test
sizing parameter                   ``LANES`` (check-node lanes)
=================================  =====================================================

Code
----

The parity-check matrix H is an 8 x 40 array of 64 x 64 circulant permutation matrices (or zero blocks). A base row is a *layer* of 64 checks, and a base column is a *column* of 64 code bits. Columns 0 to 31 carry the 2,048 information bits and columns 32 to 39 the parity. Bit k of column c is code bit ``64 c + k``, and we call k the *element*.

The circulant of layer l and column c with shift s connects check r of the layer (its *lane*) to element ``(r + s) mod 64`` of the column. The read shifter therefore forms the lane word ``lane[r] = column[(r + s) mod 64]``, and the write shifter undoes it.

The support of the base matrix is chosen for the pipeline. Layer 0 and layer 6 each hold the 20 odd columns, layer 7 holds the 20 even columns, and layers 1 to 5 hold 20 columns each:

=====================  =========================  ======================================
column group           count                      layers among 1 to 5
=====================  =========================  ======================================
odd                    4 each                     {1,3}, {1,4}, {2,4}, {2,5}, {3,5}
even                   8                          {1,3,5}
even                   4 each                     {1,2,4}, {2,3,4}, {2,4,5}
=====================  =========================  ======================================

Every column thus has weight 4 and every layer weight 20. Each column's last layer in an iteration is layer 6 (odd columns) or layer 7 (even columns), and these two layers share no column, nor do layer 7 and the next iteration's layer 0. Neighbouring layers share 8 columns (0 and 1, 5 and 6), 4 columns (1 and 2 up to 4 and 5) or none (6 and 7, 7 and 0).

The model fixes the assignment of columns to these patterns and the 160 shift values by a seeded search and checks the result:

- row and column weights, and the column sets of layers 0, 6 and 7;
- no 4-cycle: for any two layers l1, l2 and columns c1, c2 that meet in all four blocks, ``s(l1,c1) - s(l1,c2)`` and ``s(l2,c1) - s(l2,c2)`` differ mod 64;
- rank. Layers 0 and 6 cover the same columns, so their rows add up to the same word, and the rows of layers 1 to 5 add up to the rows of layer 7. H therefore has rank 510 at most. The search accepts only shift sets for which H and its parity part (columns 32 to 39, a 512 x 512 matrix) both have rank exactly 510, so every 2,048-bit message has a codeword;
- slips. A half turn of a column inverts its quadrant bits (elements 4t and 4t + 1, see Slip node), and in each of the column's layers the syndrome of that pattern depends only on the shift mod 4. The half-turn syndromes of two columns must differ in at least 64 checks. At 0 the two half turns read the same under two messages, and at 32 (the same layers, one shift a quarter apart) the slip node took one for the other. The syndromes of the quadrant-bit patterns (bit b of every symbol of a column) must all differ, since two equal ones add up to a codeword of weight 32. No half-turn syndrome may equal the sum of those of one quadrant bit of two other columns, a codeword of weight 64. A slip ended as a wrong message with a clean parity check on both kinds of codeword in the model.

The search keeps the first assignment whose shifts reach both ranks, and then draws only new shift sets for it, so the layers of every column and the schedule below follow from the assignment alone. Of the shift sets that pass every check, it takes number 9 (``DRAW``, counted from 0). Among the first 14, it and one other recovered the most noiseless codewords with half turns in the model, and it lost fewer codewords with transient slips (run M04).

The encoder solves ``H_p p = H_i m`` over GF(2). Two parity bits are free (the non-pivot columns of the parity part after Gaussian elimination in column order), and the encoder sets them to 0. The free bits are code bits 2,239 (column 34, element 63) and 2,559 (column 39, element 63). The model prints the matrix, the rank and the two free bits, and asserts ``H c = 0`` for every generated codeword. ``model/matrix.py`` writes the schedule ROM and column ROM of the RTL from the same data.

Schedule
--------

One iteration processes layers 0 to 7 in order, and a codeword takes exactly 12 iterations (96 layers). A layer reads its 20 columns in its *read order* and writes them back in its *write order*. Both orders are fixed per layer in the schedule ROM and are chosen to avoid stalls: a column that a layer shares with the next layer is written back early by the first and read late by the second. The hardware stalls a read of a column whose write-back from an earlier layer has not landed, so the result equals the sequential layered schedule whatever the orders are. The model decodes in that sequential order, and the orders do not change its result.

The *read slot* of an edge is its position (0 to 19) in the layer's read order. Check-node state and variable-to-check messages are indexed by read slot.

Number formats
--------------

All values are two's complement integers unless stated. The posterior LSB (0.25) is the unit of every internal value.

=====================  ======  ========================================================
quantity               bits    format
=====================  ======  ========================================================
channel LLR ``L``      4       sign, 2 integer, 1 fraction; range -8 to 7 in units of 0.5
posterior ``P``        7       sign, 4 integer, 2 fraction; range -64 to 63
``Q`` and ``R``        6       sign and 5-bit magnitude (0 to 31), 2 fraction bits
check state            16      min1 (5), min2 (5), index of min1 (5), sign product (1)
slip metric ``B``      12      range -2048 to 2047, in posterior LSBs
slip penalty           8       unsigned, in posterior LSBs
=====================  ======  ========================================================

``sat_n(x)`` clips x to the n-bit two's complement range. Halving is an arithmetic shift right by one, which rounds toward minus infinity (``-3 >> 1 = -2``). A sign-magnitude value with sign 1 and magnitude m stands for -m, and its sign bit is kept even when m is 0.

Layer update
------------

For each check (lane r) of layer l, with the layer's edges j = 0 to 19 in read order, column ``c_j``, shift ``s_j`` and posterior ``P_j = P[c_j][(r + s_j) mod 64]``:

1. ``R_old_j`` from the state stored for this layer and lane in the previous iteration, and the stored edge sign ``e_j``: magnitude ``min(max((j == index ? min2 : min1) - 2, 0), 15)`` (offset 0.5, limit 3.75), sign ``sign_product XOR e_j``. In iteration 0, ``R_old_j`` is 0.
2. ``Q_j`` is ``P_j - R_old_j`` clipped to -31 to 31, stored as sign ``(P_j - R_old_j) < 0`` and magnitude ``min(|P_j - R_old_j|, 31)``. The sign ``q_j`` is stored as the new edge sign.
3. Running minimum over j in read order, starting from min1 = min2 = 31, index = 0, sign product = 0: if ``|Q_j| < min1`` then min2 = min1, min1 = ``|Q_j|``, index = j; else if ``|Q_j| < min2`` then min2 = ``|Q_j|``. The sign product is the XOR of all ``q_j``. Ties keep the earlier index.
4. ``R_new_j``: magnitude ``min(max((j == index ? min2 : min1) - 2, 0), 15)``, sign ``sign_product XOR q_j``.
5. ``P_new_j = Q'_j + R_new_j`` (both as signed values), written back to ``P[c_j][(r + s_j) mod 64]``, where ``Q'_j`` is ``Q_j`` except that a magnitude of 31 counts as 48. The sum lies within -63 to 63.

The final state (min1, min2, index, sign product) and the 20 edge signs are stored for the layer's next iteration.

The limit of 15 on a check message and the value 48 in step 5 are ours. Q saturates at 31, so it cannot hold what the other checks of a converged column gave. Were ``P_new`` formed from the saturated Q itself, a column at its limit would lose the difference at every layer whose old message is larger than the last new one. One weak check then drags its columns down, the loss spreads, and the word decays toward its complement, which is also a codeword because every check has even weight. The limit of 15 bounds that loss. The value 48 is what ``P - R_old`` is once the posterior has reached 63 and the check gives its full 15, so a saturated Q puts the posterior back at its limit when the check agrees, and a column keeps its level from layer to layer. Without the limit, 27 of 40 clean codewords at an Es/N0 of 13 dB failed in the model, against 8 with it. Without the value 48, a single column slipped by a quarter turn in an otherwise noiseless codeword set the decay off in 86 of 320 codewords. In layers 6 and 7, the posterior word of each column passes through the slip node between step 5 and the write.

Posterior initialization and hard decision
------------------------------------------

At a codeword's start, ``P[c][k] = 2 L[c][k]`` for every column and element. The hard decision of a bit is the sign bit of its final posterior (1 when ``P < 0``).

Slip node
---------

Each column holds 16 symbols of 4 bits: element ``4t + b`` is bit b of symbol t. Bits 0 and 1 are the symbol's quadrant bits, and bits 2 and 3 do not change under a 90-degree rotation. A column's *slip state* s (0 to 3) is the rotation in quarter turns that the channel applied to all its symbols. For a symbol with received quadrant LLRs ``a = 2 L[4t]`` and ``b = 2 L[4t+1]`` (posterior units), the quadrant LLRs of the transmitted bits under state s are:

======  ============  ============
state   bit 0         bit 1
======  ============  ============
0       a             b
1       b             -a
2       -a            -b
3       -b            a
======  ============  ============

We write ``Lam_s(t, q)`` for entry q of this table. Its range is -16 to 16.

Beliefs ``B_c(s)`` are 12-bit metrics, normalized so that the best state of a column is 0. The *initial belief* is 0 for state 0 and -2048 for states 1 to 3. The *marginalizer* turns a belief vector B into the effective channel LLR of quadrant bit q of symbol t:

``M(B, t, q) = max_s(B(s) + (Lam_s(t,q) >> 1)) - max_s(B(s) - (Lam_s(t,q) >> 1))``

Because ``Lam_s`` is even, the halving is exact here. With the initial belief, ``M`` returns ``Lam_0``, the raw LLR.

The node runs for column c at the write-back of its slip layer (layer 6 for odd columns, layer 7 for even), with ``P_new`` the posterior word from step 5 in element order, ``Bp_c`` the column's belief from the previous iteration, and ``Bp_{c-1}``, ``Bp_{c+1}`` those of the neighbouring columns that exist (0 to 39). In iteration 0 every ``Bp`` is the initial belief. For each quadrant bit (t, q):

1. ``Leff_old = M(Bp_c, t, q)``, the effective channel LLR that P currently holds.
2. ``E = sat7(P_new - Leff_old)``, the extrinsic evidence.

Then for each state s:

3. ``ev(s) = sum over the 32 quadrant bits of (|E + Lam_s| >> 1)``, at most 1,280.
4. ``nb(s) = sum over existing neighbours n of max_s'(Bp_n(s') - penalty * d(s, s'))``, where ``d`` is the distance around the circle (0, 1 or 2 quarter turns). In iterations 0 to 2, ``nb(2)`` is -2048 instead.
5. ``raw(s) = (ev(s) + nb(s)) >> 2``, within -512 to 320.
6. ``B_c(s) = max(raw(s) - max_s' raw(s'), -2048)``, so the best state is 0.

Finally, for each quadrant bit:

7. ``Leff_new = M(B_c, t, q)``.
8. The posterior written back is ``sat7(E + Leff_new)``. Elements 2 and 3 of each symbol are written as ``P_new`` unchanged.

``B_c`` is stored for the next iteration, in which it serves as ``Bp_c`` and as a neighbour belief. Neighbour beliefs are always those of the previous iteration, so the result does not depend on the order of updates within an iteration or on stalls.

Half turns wait until iteration 3. A half turn inverts all 32 quadrant bits of a column at full strength, and the columns that share its checks get messages against their own channel LLRs on the same bits. In a noiseless codeword such a column has exactly the evidence of the slipped one, mirrored, so in iteration 0 the node cannot tell them apart, and healthy columns used to turn with the slipped one. By iteration 3 the checks have corrected most of the slipped column's bits and its evidence stands out. The division by four in step 5 keeps a belief soft. The 32 evidence terms of a column come largely from the same few slipped columns, so their sum overstates how sure the column is, and a soft belief leaves a doubtful quadrant bit near 0 instead of turning it fully.

The node decides each column from local evidence, so a few slipped codewords still end with a wrong word although no half turn has a twin in the code (Code). In the model, with 16 messages for every column and state, 2 of 640 single half turns were lost, neither with a clean parity check, and every quarter turn was recovered. With columns 20 to 22 half-turned together, 54 of 64 codewords were recovered, none of the others with a clean parity check (run M04).

With slip disabled for a codeword, the node passes ``P_new`` unchanged and stores nothing, and every slip estimate of that codeword reads 0.

The *slip estimate* of a column is the lowest s with ``B_c(s) = 0`` in its final belief (iteration 11).

Parity check
------------

After the last iteration the syndrome ``H c`` of the hard decisions is formed over all 512 checks. The status reports whether it is all zero and how many checks are unsatisfied (0 to 512).

Architecture
------------

One circulant is processed per cycle at 64 lanes. The posterior word of a column (64 elements of 7 bits, 448 bits) is read, rotated into lane order by the read shifter, and each lane forms Q and updates its running minimum in a one-cycle recurrence. Q goes into the delay line. When the layer's last Q has entered the minimum, the write-back phase forms ``R_new`` and ``P_new`` slot by slot in write order, the write shifter rotates the word back into element order, and it is written to the posterior. Layers overlap: layer l+1 reads while layer l writes back, on the separate read and write ports of the two-port memories.

The sequencer keeps a 40-bit scoreboard of columns read but not yet written back. A read of a marked column stalls until its write has landed. Layers 6 and 7 pass through the slip node, which makes their write path longer, and the sequencer starts a layer's write-back only when its writes cannot collide on the posterior write port with those of the layer before. That costs a few cycles once per iteration, where slip layer 7 is followed by layer 0.

Memories
--------

=========================  ===================  =====  ====================================================================
group                      macro                count  organization
=========================  ===================  =====  ====================================================================
posterior                  fakeregfile_64x64    7      word c is column c; element k at bits ``7k+6:7k`` of the 448-bit word, macro i holds bits ``64i+63:64i``
delay line                 fakeregfile_64x64    6      word ``(layer count mod 3) x 20 + read slot``; lane r's Q at bits ``6r+5:6r`` of the 384-bit word, macro i holds bits ``64i+63:64i``
edge signs, layers 0 to 3  fakeregfile_128x64   1      word ``20 l + read slot``, bit r is lane r's edge sign
edge signs, layers 4 to 7  fakeregfile_128x64   1      word ``20 (l - 4) + read slot``
check state                fakeregfile_128x64   1      word ``16 l + w`` holds lanes 4w to 4w+3, lane r's state at bits ``16 (r mod 4) + 15 : 16 (r mod 4)``
slip beliefs               fakeregfile_64x64    1      word c holds ``B_c(s)`` at bits ``12s+11:12s``
channel LLRs               fakeram7_64x256      2      word c is column c, element k at bits ``4k+3:4k``; one bank loads while the other decodes
=========================  ===================  =====  ====================================================================

The delay line keeps three layers of slots (60 of 64 words) because layer l+1 writes its Q while layer l still fetches its own, and a late write-back of layer l can still be fetching when layer l+2 starts. Each macro sits behind a wrapper with registered inputs and outputs. The project's behavioral models of the three macros (``macros/``) read the old word when a read and a write meet on one address in the same cycle.

The belief of the previous iteration is held in a register array of 40 x 48 bits, so that a column's own and both neighbours' beliefs are available at once. The array is set to the initial belief at the start of every codeword, whatever its slip enable, and from iteration 1 on it is reloaded from the slip-belief SRAM during layers 0 to 5, when no slip update runs. The reload starts after the last slip write of the previous iteration and ends before the first slip update of the current one, and it never runs in iteration 0.

Bit orders
~~~~~~~~~~

Within the words of the table above, the fields are packed as follows. The lane state of the check-state word is also the format in which the lanes load and store it.

=========================  ==============================================================
field                      bits
=========================  ==============================================================
lane state, 16 bits        min1 [4:0], min2 [9:5], index of min1 [14:10], sign product [15]
Q in the delay line        magnitude [4:0], sign [5] of each 6-bit lane field
slip belief word           ``B_c(s)`` at ``12s+11:12s``, bits 63:48 are 0
edge-sign word             bit r is lane r's stored edge sign
=========================  ==============================================================

Codeword transitions
--------------------

Between two codewords the engine reads the finished posterior column by column for the output (hard decisions, the syndrome and the slip estimates), and initializes the posterior of the next codeword from its channel LLRs. Column c is read out before it is initialized. The slip estimates are copied into the output packer during this read-out, well before the next codeword's first slip write, and the next read-out waits until the parity beat of the codeword before is queued in the packer's FIFO.

Pipeline
--------

Pipeline timing is counted from two reference cycles. R is the cycle in which the posterior read request of a read slot is presented at the memory wrapper, and its data can be used from R+3. W is the cycle in which a write-back slot fetches its Q from the delay line. R19 is the R of a layer's slot 19, its last read.

Read side
~~~~~~~~~

=============  ====================================================================================
cycle          read side, for each read slot
=============  ====================================================================================
R-1            issue decision on the column's scoreboard bit, and for slot 19 on the final-state rule; the next slot is looked up ahead
R              posterior read; prefetch read of one of the next layer's 16 lane-state words (slots 0 to 15)
R+1            edge-sign read
R+2            shift amount to the shifter's slice copies
R+3            shifter stage A rotates by ``8 s[5:3]``; the prefetched state word is loaded into the lanes
R+4            shifter stage B gives P; the lanes form ``R_old``; at slot 19 the next layer's state becomes current
R+5            ``Q`` is ``P - R_old`` clipped to -31 to 31
R+6            running minimum, the one-cycle recurrence; delay-line write of Q; edge-sign write; at slot 19 the final state is loaded for the write-back
R+7 to R+22    the 16 lane-state stores of the layer, after slot 19 only
=============  ====================================================================================

The final-state rule keeps a layer's slot 19 from replacing the final state that the write-back of the layer before still reads. Slot 19 issues only when no layer is waiting for its write-back and the write-back in progress has reached fetch 16 of 0 to 19.

Write side
~~~~~~~~~~

A layer's write-back needs its final state, which slot 19 loads at R19+6, and ``R_new`` is formed two cycles after the fetch. The first fetch is therefore at W = R19+5 at the earliest, and the 20 fetches follow one a cycle in write order.

=============  ============================================  ============================================
cycle          short path (layers 0 to 5)                    slip path (layers 6 and 7)
=============  ============================================  ============================================
W-2            write-order lookup                            write-order lookup
W-1            column and shift lookup                       column and shift lookup
W              delay-line read                               delay-line read; LLR read for the slip unit
W+2            ``R_new`` magnitude                           ``R_new`` magnitude
W+3            ``P_new = sat7(Q + R_new)``                   ``P_new``; slip lead stage L0
W+4, W+5       write shifter, two stages                     write shifter, two stages
W+6            posterior write; scoreboard bit cleared       word enters the slip unit (W0)
W+7                                                          reload request, after the last slot of layer 7 in iterations 0 to 10
W+15                                                         posterior write; scoreboard bit cleared
=============  ============================================  ============================================

The last fetch is at W+19 = R19+24, so a layer's last write lands at R19+30 on the short path and at R19+39 on the slip path. All layers write through the one posterior write port, so a short layer that follows a slip layer starts its write-back late enough that its writes come after the slip layer's last write.

Slip unit
~~~~~~~~~

The slip unit receives a column's lead (column number and LLR word) at W+3 and its posterior word three cycles later. Everything that needs no posterior is done in the lead stages, so the posterior word only passes through the evidence, the new belief and the new marginalizer.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - stage
     - cycle
     - column c
     - neighbours c-1 and c+1
   * - L0
     - W+3
     - one-hot column selects (6 copies), quadrant LLRs and column captured
     -
   * - L1
     - W+4
     - three 40:1 reads of the belief registers; 12 pairwise differences of ``Bp_c`` and its beliefs floored at -16
     - beliefs registered
   * - L2
     - W+5
     - old marginalizer, stage a: 24 compares per symbol give the winning states
     - maxima of state pairs; opposite state less 2 x penalty
   * - L3, W0
     - W+6
     - old marginalizer, stage b: ``Leff_old``; posterior word captured on the ungated clock
     - adjacent states less the penalty
   * - W1
     - W+7
     - ``E = sat7(P_new - Leff_old)``
     - compare and select
   * - W2
     - W+8
     -
     - compare and select give each neighbour's term
   * - W3
     - W+9
     - ``|E + Lam_s| >> 1`` for 4 states and 32 bits, summed in groups of four
     - ``nb = nb_prev + nb_next``
   * - W4
     - W+10
     - ``raw(s)`` from the 8 group sums and ``nb``, carry-save
     -
   * - W5
     - W+11
     - 12 differences, best state, ``B_c = max(., -2048)``, limited differences
     -
   * - W6, W7
     - W+12, W+13
     - new marginalizer, two stages: ``Leff_new``
     -
   * - W8
     - W+14
     - ``sat7(E + Leff_new)`` merged with elements 2 and 3, or the word unchanged when slip is off; ``B_c`` written to the slip-belief SRAM
     -

The result is written to the posterior at W+15. The marginalizers do not form ``B(s) + (Lam_s >> 1)`` for every state and bit. They compare each bit's LLR terms with the column's pairwise belief differences, limited to 6 bits, to find the two winning states, and then add the winners' beliefs and terms. A belief more than 16 below the best can never win, because ``|Lam_s >> 1|`` is at most 8, so flooring the beliefs at -16 keeps the result exact.

The belief reload waits until no lead or word is in the unit, then reads SRAM words 0 to 39 one a cycle into the register array. It takes 44 to 56 cycles from the request and ends long before the next iteration's first slip update in layer 6.

Codeword transition
~~~~~~~~~~~~~~~~~~~

The sequencer steps through the 40 columns one a cycle, starting one cycle after the codeword start. For the column of step T:

=========  ==============================================================================
cycle      column c of the transition
=========  ==============================================================================
T          read-out read of the finished posterior; slip-estimate request; LLR read from the next codeword's bank
T+3        ``2 L`` written to the posterior
T+5        the column's hard decisions and estimate reach the output packer
=========  ==============================================================================

The output packer grants the read-out one column a cycle while its FIFO has room for every column still in flight. Column 0's output beat leaves at T+8.

Throughput and latency
----------------------

At 64 lanes:

======================================================  =====================
phase                                                   cycles per codeword
======================================================  =====================
read-out overlapped with posterior initialization       about 45
96 layers of 20 read cycles                             1,920
write-port spacing after layer 7, 12 times              about 110
pipeline fill and drain                                 about 40
total, against 2,450                                    about 2,115
======================================================  =====================

The largest layer latency (last posterior read to last posterior write of a layer, slip update included) must be at most 40 cycles, and the latency from a codeword's last input beat to its first output beat, with the engine idle, at most 2,500 cycles. The sequencer records the largest layer latency of each codeword and the status read-back returns it with the lane count, so the testbench measures both bounds and the codeword rate at the ports.

``LANES`` can only be 64 or 32, because a circulant's 64 checks share one word: any value between needs two passes per circulant. The RTL is built and tested at 64, and it stops at elaboration for any other value.

Measured at 64 lanes
~~~~~~~~~~~~~~~~~~~~

The figures below come from the workload run of the testbench (``+test=workload``, six codewords sent back to back after reset) on the RTL of commit 00e7985. The run prints them as ``FIGURE`` lines. The breakdowns were counted from the posterior read and write strobes of the same run.

=====================================================  ======  =========
figure                                                 limit   measured
=====================================================  ======  =========
largest layer latency, cycles                          40      39
cycles per codeword, back to back                      2,450   2,109
last input beat to first output beat, idle engine      2,500   2,113
=====================================================  ======  =========

**Layer latency.** From the write side above, a short layer's last write lands 30 cycles after its last read and a slip layer's 39 cycles after it. Layer 0 from iteration 1 on also takes 39, because it follows slip layer 7 and its writes queue behind layer 7's last write. The strobes give exactly these values: 30 for layers 1 to 5 and for layer 0 in iteration 0, and 39 for layers 6 and 7 and for layer 0 from iteration 1. The largest, 39, leaves one cycle of the 40.

**Codeword rate.** In the tables below every cycle is counted in exactly one phase. One codeword period runs from one codeword start to the next, with the input back to back:

==============================================================================  ===========  ========
phase                                                                           plan         measured
==============================================================================  ===========  ========
start, read-out of the previous codeword and initialization, to the first read  about 45     50
96 layers of 20 reads                                                           1,920        1,920
stalls for the write port after slip layer 7                                    about 110    88
stalls for the final-state rule                                                 none         11
after the last read of layer 7 in iteration 11, up to its last write            about 40     39
after the last write, until the next codeword start                                          1
total                                                                           about 2,115  2,109
==============================================================================  ===========  ========

All stalls fall in layer 1 of iterations 1 to 11, 9 cycles each. Layer 0 after slip layer 7 holds its write-back 9 cycles so that its writes follow layer 7's, and layer 1 then waits 8 cycles for the first of the 8 columns that it shares with layer 0 and one more cycle for slot 19 under the final-state rule. Iteration 0 has no stall, because its layer 0 follows no slip layer. The transition takes 50 cycles: the start cycle, 40 column steps, a pause of 8 cycles before column 38 while the packer's FIFO is short of room for the columns in flight, and one cycle before the first layer read. The period of 2,109 cycles leaves 341 cycles (14%) of the 2,450, and it gives 2,048 bits every 1,495 ns, 1.37 Gb/s of payload.

**Latency.** The first codeword meets an idle engine right after reset. The cycle of its last input beat is not counted and that of its first output beat is:

===========================================================================  ========
phase                                                                        measured
===========================================================================  ========
after the last input beat, until the codeword start                          2
start and initialization, to the first layer read (no read-out before it)    42
96 layers of 20 reads with 99 stall cycles                                   2,019
after the last read, up to the last write                                    39
after the last write, until the read-out start                               1
read-out start, up to the first output beat                                  10
total                                                                        2,113
===========================================================================  ========

That leaves 387 cycles of the 2,500, against about 2,150 planned. The status read-back gives 2,095 decode cycles (first initialization write to last write-back) for this codeword and 2,103 for the codewords that follow back to back, whose initialization includes the 8-cycle pause of the read-out.

Clocks, reset and test
----------------------

There is one clock domain. ``rst_n`` is registered at the pin and distributed by a tree of registers of at most 32 sinks each. A reset of any length (one edge is enough) clears every unit, drops all codewords in flight, and restores the default configuration. ``in_ready`` and ``out_valid`` are cleared directly by ``rst_n`` at the first edge at which it is low, and they stay low until the last level of the tree has released. Clock gates (kit ICG cells behind a wrapper) sit on each group of 8 lanes and on the slip node, with their test enable on ``scan_en``. Every flop is a scan flop, in 16 chains balanced within one flop. The SRAMs are not scanned. The ``shift`` mode times shift, capture and the ``scan_en`` handover between them at 4.0 ns, and ``func`` holds ``scan_en`` at 0.

Clock
~~~~~

``clk`` enters on M5 near the middle of the south edge. It is timed at 709 ps in ``func``, with 25 ps of setup and 8 ps of hold uncertainty, and at 4.0 ns in ``shift``. Every register and macro uses its rising edge. The 1.6 GHz grade times ``func`` at 625 ps with the same uncertainty (see Speed grade 1600).

The tree is built from the pin after placement, with its wires estimated on M5. Its targets at the slow corner are a skew of at most 30 ps between register clock pins and an insertion delay of at most 355 ps, half the period. The skew target keeps the tree's share of a stage's margin near the 25 ps of uncertainty, and the insertion target bounds the latency that the top must balance against. The SRAMs' clock pins are taken off the clock before the tree is built, so that the tree builder does not put them on a tree of their own. Afterwards each SRAM gets a BUFx8 beside its clock pins. That buffer is fed through a tap buffer from a higher net of the tree, the first net up from the nearest leaf at which the SRAM's clock pins lead the mean register arrival by 60 ps at FF, or the net below the root where none does. The SRAM inputs ask for 50 ps of hold in their Liberty, and their registers launch at the mean register arrival, so without the lead every SRAM input needed one to five hold cells (run 015). The lead costs the write paths the same time and gives it to the read paths. It is set at FF and grows at the slower corners, because the tree's delay scales with the corner.

In run 018 the tree gave an insertion delay of 303.0 to 319.2 ps (mean 307.1 ps) and a skew of 16.1 ps at the 26,706 register clock pins, at the slow corner before routing (``make clock-tree``). For 18 of the 19 SRAMs the search ends at the net below the root, whose tap buffers stand beside the root buffer. On the routed layout the SRAM clock pins lead the mean register arrival by 43.0 to 89.6 ps at FF, 56.6 to 109.6 ps at TT and 82.0 to 144.9 ps at SS, and six SRAMs (posterior 0, 4, 5 and 6, LLR bank 1 and the slip beliefs) lead by less than 60 ps at FF. The flow measures the mean register arrival once, before the first tap, and the taps on the root net then delay the registers by a few ps, so the leads that its log prints are 9 to 14 ps larger than the routed ones. The worst SRAM paths on the routed layout are write setup +214.9 ps at SS and write hold +24.5 ps at FF, read setup +352.7 ps at SS and read hold +35.9 ps at SS. They rest on the SRAMs' typical-only views and are estimates.

Clock gates
~~~~~~~~~~~

There are nine clock gates, each the kit's ICGx2 cell behind the wrapper ``ldpc_clock_gate``. Their test enable is ``scan_en``, so every gate passes the clock while the chains shift.

====================  =====  ===================================================================================
gate                  count  open while
====================  =====  ===================================================================================
lane group            8      a codeword decodes (``lane_active``, copied one cycle ahead in each group)
slip node             1      a codeword starts, the belief array is set or reloaded, or a lead or word is in the slip unit with slip on
====================  =====  ===================================================================================

The slip unit's word path is on the ungated clock, so a codeword decoded with slip disabled passes through it with the gate shut.

The low-power revision (release 1.3) adds 43 gates on the SRAM ports and on idle register groups (see Low-power revision).

Reset tree
~~~~~~~~~~

The tree has three levels, so a leaf is three registers from the pin:

=====================  =======================  ================================================================
level                  registers                drives
=====================  =======================  ================================================================
pin register           1                        the middle level and the release chain
middle                 ceil(6 / 32) = 1         the leaves
leaves                 6                        loader, packer, slip unit, sequencer, read scheduler, write-back scheduler
=====================  =======================  ================================================================

A release chain of three registers runs beside the tree. ``rst_n`` clears all of it at once, and its last register, ``reset_done``, rises one cycle after every leaf has released. ``in_ready`` and ``out_valid`` are cleared straight from ``rst_n`` and are set again only with ``reset_done``. With E the first edge at which ``rst_n`` is sampled high:

=====  ==================================================================
edge   after this edge
=====  ==================================================================
E      pin register released
E+1    middle level released; release chain stage 0 set
E+2    leaves released, so the units run from the next edge; stage 1 set
E+3    ``reset_done`` set
E+4    ``in_ready`` set; a beat can transfer at E+5
=====  ==================================================================

The workload run measures ``in_ready`` rising 4 cycles after E, as the interface gives. In the other direction, a low ``rst_n`` reaches the units at the third edge after it is sampled, and the ports are already closed from the first.

Scan
~~~~

Every register is a scan flop, 26,706 of them in run 012, and the SRAM macros and clock gates are not scanned. Synthesis uses only flops that have a scan twin, and after the floorplan each ``DFFHQNx1``, ``x2`` or ``x3`` is replaced by the ``SDFHx1``, ``x2`` or ``x3`` of the same threshold (``flow/scan_swap.tcl``). The register copies made at placement join the chains like any flop.

The chains are stitched by place after the first global placement (``flow/scan_stitch.tcl``). The flops are sorted west to east into 16 strips of equal count. Each chain runs north through the west half of its strip and back south through the east half, so that its head and tail both end near the south edge, where ``scan_in[i]`` and ``scan_out[i]`` stand in index order from west to east. In run 012 the chains held 1,669 or 1,670 flops.

Once the clock tree is built, each chain is stitched again in clock-leaf order (``flow/scan_restitch.tcl``). A chain keeps its flops, its first flop and its last, and takes the flops between leaf net by leaf net, with the leaf nets in the order of their flops' mean place in the first stitch. Two flops on one leaf net see almost no skew, while a link across two clock gates sees about 16 ps at FF once the derates act on the clock paths that the two do not share, more than a direct ``QN`` to ``SI`` path covers (run 015). In run 018 the links across leaf nets fell from 13,355 to 1,755, and the chains' wire grew from 83.3 to 89.0 mm.

The ``SDFH`` cell has only the ``QN`` output, so every flop of a chain passes on the inverse of what it holds. A value shifted in therefore leaves a chain inverted once per flop, unchanged from a chain of even length and inverted from one of odd length. In run 012, chains 7 and 15 had 1,670 flops and the other 14 chains, with 1,669, invert.

Modes
~~~~~

=====  ========  =========================  ========================================================================
mode   period    ``scan_en``                ports
=====  ========  =========================  ========================================================================
func   709 ps    held at 0                  the budgets of ``doc/interface.rst``; 625 ps in grade 1600
shift  4.0 ns    timed, 1.6 ns outside      1.6 ns outside on every port
=====  ========  =========================  ========================================================================

The ``shift`` mode leaves ``scan_en`` free, so its paths from the port to the 26,706 scan-enable pins and the nine gates are timed at SS and FF for both of its edges, along with shift and capture at 4.0 ns. Capture edges at the functional period are timed in ``func``, which holds ``scan_en`` at 0. Placement buffers the ``scan_en`` net as a tree (run 001). In release 1.0 the ``shift`` mode held ``scan_en`` at 1, and ECO 1 (release 1.1) times it, with two delay cells between the port and the tree that give its first loads their hold margin (run 020). Grade 1600 times it the same way, and its flow repairs the ``shift`` mode's hold itself, behind a buffer on the port (run 027).

Floorplan
---------

The engine is a 2:1 rectangle with its long edges north and south, matching the pitch of the DSP's engine array. Data enters on the west edge and leaves on the east, and the decoder loop runs north to south between the posterior macros on the north edge and the delay-line and check-state macros on the south edge. ``flow/floorplan.tcl`` builds it from the synthesized netlist, and every number below is computed there from the netlist and the kit's views.

Outline
~~~~~~~

The core is sized for 62% utilization by the synthesized cells and the macros. With the netlist of the frozen RTL (run 012):

=============================================  =================================================================
quantity                                       value
=============================================  =================================================================
macros                                         14 x 8.36 x 28.0 + 3 x 8.36 x 33.6 + 2 x 33.25 x 46.8 = 7,232 um2
synthesized cells (99,321)                     13,844 um2
core at 62%                                    (7,232 + 13,844) / 0.62 = 33,994 um2
core of a 2:1 die of height H, 1.08 um margin  (2H - 2.16) x (H - 2.16), so H = 131.99 um
H on the 0.54 um step nearer 62%               131.76 um (62.22%), against 132.30 um (61.77%)
die                                            263.52 x 131.76 um
core                                           261.36 x 129.60 um = 33,872 um2, 480 rows
=============================================  =================================================================

The height steps by two rows, so the row count stays even. Utilization in run 012 was 62.22% at the floorplan (62.67% with taps) and 70.83% after placement, which added register copies, port buffers and repair. Run 018 gave the same figures up to placement and 72.16% after routing, with the clock tree and 2,348 hold buffers (73.86% in run 012, with 11,540).

The outline is fixed from the RTL freeze on. Sign-off holds the die to it with a goal of at most 34,722 um2 on ``die_area_um2`` (263.52 x 131.76 um = 34,721.4 um2). The plan's estimate of 245 x 122 um rested on about 11,000 um2 of cells.

The outline is frozen with the RTL. The floorplan takes its height as a setting (``FLOW_DIE_HEIGHT``, 131.76 um), so a later netlist changes the utilization and not the outline. The RTL of releases 3.1 to 3.4 starts at 62.11% to 62.24% (run 067).

Bands and macro rows
~~~~~~~~~~~~~~~~~~~~

=================  ======================================================================================
band               contents
=================  ======================================================================================
north edge         posterior macros 0 to 3, the slip-belief macro, posterior macros 4 to 6, in one row
core               slip node, shifters, lanes, sequencer and the memory wrappers' registers
south edge         delay-line macros in pairs, each pair followed by a check-state macro, in one row; ``clk`` and the test pins
west column        the two LLR macros, the input loader and the input pins
east column        output packer, syndrome and the output pins
=================  ======================================================================================

Only the macros and pins are placed by the script. The logic is not fenced, and the placer settles it between the macro rows by wire length and timing.

Every macro has its pins on one M4 edge, west in R0 and east in MY, and no other orientation is used. Within a row the macros stand in facing pairs: an MY macro, a channel, then an R0 macro, so that two pin edges share each channel, while the backs of neighbouring pairs abut. The rows span from 15 um east of the LLR macros to 15 um short of the core's east edge, and the channels take all the width that the macros leave:

=========  ======  ========  ===============================================
row        macros  channels  channel width (run 004)
=========  ======  ========  ===============================================
north      8       4         (183.11 - 8 x 8.36) / 4 = 29.06 um
south      9       5         (183.11 - 9 x 8.36) / 5 = 21.57 um
=========  ======  ========  ===============================================

The script stops if a channel would be narrower than 10 um. The south row's fifth channel is the one east of its last macro. The two LLR macros stand in MY with their pins facing east, 15 um from the core's west edge and 12 um apart, with a channel of 15 um to the row macros. Macro rows lie on the M4 pitch so that every macro pin is on a track, and each macro has a halo of 2 um. Taps are placed at most 25 um apart.

Pins
~~~~

======================================================================  =====  ======  ================================================================================================================
ports                                                                   edge   layers  order
======================================================================  =====  ======  ================================================================================================================
``in_data``, ``in_valid``, ``in_type``, ``rst_n``, ``in_ready``         west   M4, M6  south to north: ``in_data[255:128]``, the five single ports, ``in_data[127:0]``
``out_ready``, ``out_valid``, ``out_type``, ``out_last``, ``out_data``  east   M4, M6  south to north in that order, ``out_data[63]`` first
``clk``                                                                 south  M5      middle of the free stretch nearest the die's middle
``scan_en``, ``scan_in``, ``scan_out``                                  south  M5      ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` by index, spread over the free stretches between the macros
======================================================================  =====  ======  ================================================================================================================

On the west and east edges the pins are evenly spaced along the core's height and alternate between M4 and M6 in bus order.

M7 reservation
~~~~~~~~~~~~~~

The DSP's top routes equalizer buses across the engine array on M7, and a third of the engine's M7 tracks are kept free for them. M7 runs north to south with a pitch of 64 nm, which gives 4,118 tracks across the die. Bands of 32 tracks (2.048 um) repeat every 96 tracks (6.144 um) over the die's full height, 43 bands in all, and routing blockages keep the engine's own wires out of them. In run 004 that reserved 1,376 of the 4,118 tracks, 33.4%. The hand-off LEF must leave the bands open.

Power grid
~~~~~~~~~~

===========  ===================================================================================
layer        supply wires
===========  ===================================================================================
M1, M2       rails on every row, 0.018 um
M5           VDD and VSS straps of 0.408 um, 0.6 um apart, one pair every 6.144 um
M8           horizontal straps of 0.8 um, 1.9 um apart, every 5.4 um
M9           vertical straps of 1.6 um, 2.4 um apart, one pair every 12.288 um; the engine's power pins
===========  ===================================================================================

Every via stack from M5 to M8 leaves metal on M7, so each M5 pair stands in the middle of a free stretch between two M7 bands, and the M5 pitch is the band period. Each macro's M4 supply bars join the M5 straps that cross it. Run 002 shows why the straps are wide and the M8 pitch short: with 0.12 um straps and M8 every 10.8 um, a macro's supply pins met one narrow strap, which carried the current up to 5.4 um to the next M8 strap. The M5 to M8 via stacks have at most six rows of cuts, so that their landing on M6 stays within the 0.64 um that M6 may be tall (run 009).

The static drop may be at most 3% of the supply on each rail. Sign-off takes each two-port macro at 1.5 mW and each single-port macro at 2.5 mW, as if all were active: 17 x 1.5 + 2 x 2.5 = 30.5 mW for the 19 macros, with the cells' power from the workload run. Run 002 estimated 5.6% on VDD and 6.6% on VSS for the placed layout, at the timer's default activity and about 7 mW per macro, five times the sign-off figure. On the routed layout with 0.312 um M5 straps and M9 every 24.576 um, sign-off measured 3.18% on VDD and 3.17% on VSS at the delay-line macros of the south row (run 009). With the straps and pitch of the table, the drop was 2.19% (15.3 mV) in the whole sign-off of run 014 and 2.20% (15.4 mV) in that of run 018.

Size
----

The plan was about 80,000 placed cells. Run 018 synthesized 99,321 cells, placed 107,518 and routed 110,726, fill and taps aside.

====================================================  =============  ==============================================================================
part                                                  planned cells  synthesized
====================================================  =============  ==============================================================================
64 check-node lanes                                   19,000         about 24,000
read and write shifters                               6,000          about 9,400 (4,700 each)
slip node with belief registers                       30,000         about 43,000
loader, sequencer, packer, syndrome, memory wrappers  11,000         about 22,600: packer about 10,000, sequencer about 3,000, the rest about 9,600
buffers, clock tree and repair                        14,000         8,197 added in placement, 3,208 from the tree to routing, among them 2,348 hold buffers, 1,269 tree buffers and 38 SRAM clock buffers (run 018)
total                                                 about 80,000   99,321 synthesized, 107,518 placed, 110,726 routed (run 018)
====================================================  =============  ==============================================================================

The unit figures are approximate counts from the synthesis of run 004, whose total was 98,993. The slip node is the largest miss. Its evidence sums, two marginalizers and the belief array with the copies needed for fanout came to about 43,000 cells, and that part does not depend on the lane count.

``LANES`` stays 64. The lane array and the shifters are the only parts that scale with it. At 32 lanes they would give back at most about 17,000 cells, which still leaves about 90,000 placed cells, while a codeword would take twice the cycles, 4,218 at the measured rate. Ninety-six engines would then carry about 66 Gb/s of payload instead of about 131 Gb/s. The plan's size is corrected to the measured count instead, and no function is cut or padded to reach a number.

The SLVT share was 8.02% after placement in run 012 and 10.81% after routing in run 018, against at most 32%. After the register copies, no register drove more than 32 sinks (``make register-fanout``).

Hold repair was the largest addition after placement. At the fast corner, with 8 ps of hold uncertainty and the 5% derate, it added 11,540 buffers in run 012, a tenth of the routed cells. The SRAM clock lead and the scan chains in clock-leaf order (see Clock and Scan) bring that to 2,348 in run 018 (run 017). Of these, 705 pad the 256 data inputs of the loader, whose budget allows a minimum outside delay of 0 from the mean clock arrival, and about 450 pad short paths into the slip node's registers, across the clock paths that the slip clock gate does not share with the free tree.

RTL freeze
----------

The RTL in ``rtl/`` was frozen at commit 917d1bb, which runs 011 and 012 took through routing and sign-off, and releases 1.0 to 1.5 carry it. It changed twice after the freeze: at commit 0e1eed2 for the slip node and write-back of run M03, and at commit e54c515 for the shifts of run M04 in its generated ROMs. Releases 3.1 to 3.5 carry both. The macro models in ``macros/`` are simulation models and no part of the netlist. They changed once after the freeze, at commit 08d2269, so that their read data is unknown after an edge without a read, as in the kit's own views (``doc/design_review.rst``). From the freeze on, the RTL changes only for a reason that a report, a review finding or a failing test gives, and the run record that makes the change states it. The outline is frozen with the RTL (see Outline), and the floorplan takes each part's frozen outline as a setting (``FLOW_DIE_HEIGHT``).

Speed grade 1600
----------------

The 1.6 GHz grade is the same engine closed at 625 ps at SS, 0.63 V, 100 C. At 2,109 cycles per codeword of 2,048 payload bits it carries about 1.55 Gb/s per engine, against 1.37 Gb/s at 1.41 GHz, and 96 engines about 149 Gb/s. Its targets are locked in ``signoff/gateway_ldpc_1600.limits.toml`` and its sign-off configuration is ``signoff/gateway_ldpc_1600.toml``.

What the grade keeps:

- the RTL of the 1.41 GHz part, unpatched, and so every cycle count: 2,109 cycles a codeword, 2,113 from the last input beat to the first output beat, 39 cycles of layer latency
- the outline (263.52 x 131.76 um), the pins and their order, the macro placement, the M7 bands and the power grid, so that the DSP can place either part at the same pitch. The grade's ``[frozen]`` table holds ports, pins, pin order and outline to the routed 1.1 database.
- 25 ps of setup and 8 ps of hold uncertainty, the 5% derates and the 10% on the SRAMs' typical views, the flow's 6 ps hold margin, the clock-tree targets (skew 30 ps, insertion 355 ps before routing), the SRAM clock lead, the ``shift`` mode at 4.0 ns with ``scan_en`` timed as in release 1.1, and every other target: SLVT at most 32% of cells, at most 32 sinks a register, 3% IR drop per rail, 16 scan chains, the floorplan targets and the reset state

What the grade changes:

- the ``func`` period, 625 ps, and the port budgets scaled with it and rounded up to the picosecond: 252 ps outside on ``in_valid``, ``in_type``, ``in_data``, ``rst_n`` and the test inputs, 283 ps on ``out_valid``, ``out_type``, ``out_last`` and ``out_data``, 313 ps on ``in_ready`` and ``out_ready``. ``constraints/func.sdc`` reads these as variables, which the grade's configuration sets (``[[mode]] vars``) and the flow takes from there, so the two parts share one constraint file.
- the implementation, anew from synthesis on, in ``build/g1600`` from a copy of the project with release 1.1's patches (``grades/``): synthesis at 625 ps and high effort, repairs that time the ``shift`` mode beside ``func`` so that ``scan_en`` gets its hold margin in the flow and no ECO, a buffer on the ``scan_en`` port, and setup repair that aims 10 ps above zero before detailed routing (runs 023 to 027).
- the design file that sign-off hands to the bench and the gate simulations, ``design.json`` with 0.625 ns (``scripts/grade_design.py``)

The 1.41 GHz part stays as released: with the variables unset, every stage gives release 1.0's and ECO 1's databases byte for byte, and ``make signoff`` and ``make release`` still judge release 1.1.

Low-power revision
------------------

Release 1.3 is the 1.41 GHz part with its clock stopped wherever release 1.1 clocks something that has no work. Its target is at most 225 mW at TT with the workload's activity, against 258.5 mW for release 1.1, so that 96 engines take at most 21.6 W (``signoff/gateway_ldpc_low_power.limits.toml``). Every other target is release 1.1's. Its sign-off configuration is ``signoff/gateway_ldpc_low_power.toml``.

Most of the power that can be saved sits in the SRAM clock pins. The kit's Liberty charges every edge of a macro's clock pin whether or not the port is enabled, so in release 1.1 each two-port macro took about 7.8 mW and each LLR macro 4.1 mW whatever its duty (run 034). Each macro port therefore gets a clock gate in its wrapper that passes only the edges at which the port is accessed. The slip unit's word path, the packer's read-out logic and a few wide registers get gates of their own.

What the revision keeps:

- the function, every output in every cycle and every cycle count: 2,109 cycles a codeword, 2,113 from the last input beat to the first output beat, 39 cycles of layer latency
- the ports, pins, pin order and outline, held by the revision's ``[frozen]`` table to the routed 1.1 database, and the memories, macro placement, M7 bands and power grid of the floorplan
- the period and port budgets, the uncertainty and derates, the flow's 6 ps hold margin, the clock-tree targets (skew 30 ps, insertion 355 ps before routing), the SRAM clock lead, the ``shift`` mode at 4.0 ns with ``scan_en`` timed as in release 1.1, and every other target: SLVT at most 32% of cells, at most 32 sinks a register, 3% IR drop per rail, 16 scan chains, the floorplan targets, the reset state and the layer latency

What the revision changes:

- the RTL, by ``low_power/clock_gates.patch`` on a copy of ``rtl/`` that make prepares, so that ``rtl/`` stays that of the freeze: 43 gates, and ``scan_en`` into the SRAM wrappers, the LLR banks, the packer and the loader
- the implementation, anew from synthesis in ``build/low_power``: repairs that time the ``shift`` mode (as in the 1.6 GHz grade), the memory gates in place of the SRAM clock buffers, and global-route margins that leave M6 and the lane south of the rows their tracks

Gates
~~~~~

Every gate is the kit's ICG behind ``ldpc_clock_gate``, with ``scan_en`` as its test enable, so every gate passes the clock while the chains shift. The cell samples its enable while the clock is low, so an enable that is high in a cycle passes the rising edge at the end of that cycle. Each enable is a register or a few gates after registers. The open fractions are those of the workload run (``+test=workload``).

.. list-table::
   :header-rows: 1
   :widths: 18 6 30 30 16

   * - gate
     - count
     - clocks
     - open while (enable)
     - open in the workload
   * - lane group
     - 8
     - the eight lanes of the group (release 1.1)
     - a codeword decodes (``lane_active``, copied one cycle ahead in each group)
     - 95.2%
   * - slip node
     - 1
     - belief array, lead stages, marginalizers, evidence, normalizer, neighbour terms (release 1.1)
     - a codeword starts, the belief array is set or reloaded, or a lead or word is in the slip unit with slip on
     - 48.7%
   * - SRAM read port
     - 17
     - ``rclk`` of each two-port macro
     - the port reads (``read_enable_q``)
     - 90.6% posterior, 88.7% delay line, 40.7% edge signs, 71.0% check state, 22.2% slip beliefs
   * - SRAM write port
     - 17
     - ``wclk`` of each two-port macro
     - the port writes (``write_enable_q``)
     - 90.6%, 88.7%, 44.4%, 71.0%, 22.2%
   * - LLR macro
     - 2
     - ``clk`` of each LLR macro
     - the macro reads or writes (``enable_q``)
     - 12.9%
   * - LLR request
     - 2
     - the LLR wrapper's address and write-data registers (262 flops)
     - a request is presented (``enable``)
     - 12.9%
   * - LLR read word
     - 2
     - the LLR wrapper's output register (256 flops)
     - the cycle after a read (``read_pending``)
     - 12.0%
   * - slip word path
     - 1
     - the eight posterior ranks and ``result_posterior`` of the slip unit (4,032 flops)
     - a word is in the path (``word_valid`` or any ``word_stage_valid``)
     - 26.6%
   * - read-out
     - 1
     - the packer's column registers, estimates, codeword figures and FIFO entries, and the syndrome unit (2,001 flops)
     - a read-out runs, from ``readout_valid`` until the parity beat is queued, or the packer's reset leaf is set
     - 3.4%
   * - input beat
     - 1
     - the loader's ``beat_type`` and ``beat_data`` (258 flops)
     - ``in_ready``
     - 20.2%

That makes 52 gates. A gate that stays open changes no output. A memory gate passes exactly the edges at which its port's registered enable is set, which is the enable that the macro's own pin takes, so the macros see every access of release 1.1 at the same edge. A register file's read word then stays that of its last read, and the LLR macro's becomes unknown only after a write. The wrapper's output register loads only in the cycle after a read edge, so it never takes a word from an edge without a read. The slip word path runs whatever the slip enable, because a codeword decoded with slip disabled still writes layers 6 and 7 through it, and its ranks are read only for a word that has just passed them. The read-out gate covers every push into the FIFO, because the grant holds the next codeword's first column back until the parity beat of the one before is queued. The syndrome's valid and count flags have a reset, so the packer's reset leaf is part of that gate's enable. No other gated register has a reset, and the loader's gate passes the edge at which the first beat after a reset transfers.

Enable timing
~~~~~~~~~~~~~

A memory gate sits in the SRAM clock path. The clock-tree step takes each memory gate off the tree with its macro and puts it in place of the macro's BUFx8, sized up to ICGx5 and driving one pin, beside that pin, and feeds it from the tap buffer. The tap search then measures the latest of the macro's pins behind the gates. An ICGx2 behind the BUFx8 would have made the pins about 28 ps later at FF, and with 18 of the 19 SRAMs tapped from the net below the root no higher tap could win that back (``doc/design_review.rst``, L1). With the gates in place of the buffers the pins arrive within 3 ps of release 1.1's (run 036).

The gate's enable takes the same route from the wrapper's register as the macro's own enable pin, and its clock leads the registers by the SRAM clock lead, so its setup has the period less the lead, and its latch closes before the register that launches the enable, so its hold has the lead in hand. The register gates sit on the register tree and see a full cycle. The LLR request gate takes the wrapper's request, about six gates after the loader's and the sequencer's registers.

Results
~~~~~~~

In run 038 the workload takes 201.2 mW at TT against 258.5 mW for release 1.1. The SRAM macros' Liberty power falls from 140.3 mW to 106.2 mW, most of it at the LLR banks, the slip beliefs and the edge signs, whose ports idle most. The registers fall from 53.5 mW to 39.7 mW, the clock tree from 19.8 mW to 14.2 mW and the rest of the logic from 14.4 mW to 10.6 mW, because the gated registers no longer toggle what follows them. Each gate's enable was high in the workload as often as the table above gives, read from the same run's activity.

The new register gates put about 7,000 flops behind gates, and the tree builder balances the free tree against them, so the insertion delay at SS before routing is 329.8 to 344.8 ps (limit 355 ps), with a skew of 14.9 ps, against 303.0 to 319.2 ps in release 1.1 (run 038). The mean clock arrival at the registers of the routed layout is 307.7 ps at SS, 24.9 ps more than release 1.1's, and the top balances against it as the views give it. Before routing, the memory clock pins lead the mean register arrival by 39 to 82 ps at FF.

Low-power revision of the grade
-------------------------------

Release 1.4 is the 1.6 GHz grade with release 1.3's clock gates. Its target is at most 235 mW at TT with the workload's activity at 625 ps, against 286.0 mW for the grade (run 033), so that 96 engines take at most 22.6 W instead of 27.5 W (``signoff/gateway_ldpc_1600_low_power.limits.toml``). Every other target is the grade's. Its sign-off configuration is ``signoff/gateway_ldpc_1600_low_power.toml``.

What the revision keeps:

- release 1.3's RTL, the copy with release 1.1's patches and ``low_power/*.patch``, with no further patch: the 52 gates, their enables and ``scan_en`` at every test enable, and so every output in every cycle and every cycle count (2,109 cycles a codeword, 2,113 from the last input beat to the first output beat, 39 cycles of layer latency)
- the ports, pins, pin order and outline, held by the revision's ``[frozen]`` table to the routed 1.1 database, and the memories, macro placement, M7 bands and power grid
- the grade's period and port budgets (625 ps, 252, 283 and 313 ps outside in ``func``, 0 to 1.6 ns in ``shift`` at 4.0 ns), uncertainty and derates, the flow's 6 ps hold margin, the clock-tree targets, the SRAM clock lead and every other target of the grade

What the revision changes:

- the implementation, anew from synthesis in ``build/lp1600``, with the grade's settings (synthesis at 625 ps and high effort, a setup aim of 10 ps before detailed routing, the ``shift`` mode in the repair sessions and the buffer on the ``scan_en`` port) and release 1.3's (the memory gates in place of the SRAM clock buffers with the SRAM clock lead kept, and the global-route margins that leave M6 and the lane south of the rows their tracks), all set in ``grades/1600_low_power.mk``
- the register copies of placement, which leave room for one more sink on every register (at most 30 functional sinks and the scan chain), because the repairs after the clock tree can rebuild a cone with one more gate on a register's output (run 043)

The tree builder balances every branch against the slip node's, whose two gates drive 6,356 and 4,032 registers over the whole width of the die with three or four levels of buffers each. Where the builder hangs those two gates three buffers below the root, as in the first layout, the free tree is padded to 8 levels and the registers' mean arrival is about 17 ps later than in the grade (run 041). In the released layout it hangs the slip gate one buffer below the root, and the mean arrival at the registers is 277.7 ps at SS, below the grade's 290.4 ps, with 20.5 ps of skew (run 044). The worst setup path is logic inside one gated group, so the gates cost the grade's margin nothing there.

In run 044 the workload takes 225.9 mW at TT: 120.3 mW in the SRAM macros' Liberty, 45.6 mW in the registers, 17.4 mW in the clock tree and its gates, 12.2 mW in the rest of the logic and the specification's 30.5 mW for the macros, against 159.0, 60.4, 20.2, 15.8 and 30.5 mW (286.0 mW) in the grade. Each gate's enable duty is that of release 1.3, because the workload takes the same cycles.

Compact derivative
------------------

Release 1.5 is release 1.3 in a smaller outline: a 2:1 die of at most 31,250 um2 in place of 34,722 um2, so that 96 engines give back at least 0.33 mm2 of the DSP, at 709 ps and at most 225 mW at TT with the workload (``signoff/gateway_ldpc_low_power_compact.limits.toml``). Every other target is release 1.3's. Its sign-off configuration is ``signoff/gateway_ldpc_low_power_compact.toml``.

What the derivative keeps:

- release 1.3's RTL, the copy with release 1.1's patches and ``low_power/*.patch``, with no further patch, and so the function, every output in every cycle and every cycle count (2,109 cycles a codeword, 2,113 from the last input beat to the first output beat, 39 cycles of layer latency)
- the ports and the edge and order of every pin, held by the derivative's ``[frozen]`` table to the routed 1.1 database
- the 19 memories in the same rows, order and orientations, the M7 reservation of a third of the tracks in bands at the DSP's band period, M8 and M9 for the supply, and every timing, power and physical target of release 1.3 at 709 ps
- release 1.3's flow settings: repairs that time the ``shift`` mode, the memory gates in place of the SRAM clock buffers with the SRAM clock lead kept, and the global-route margins that leave M6 and the lane south of the rows their tracks; ``flow/global_route.tcl`` takes the core's box and each macro's pin edge from the database, so the M2 margin over the rows and the M5 strips at the macros' pin edges follow the new rows with no change

What the derivative changes:

- the outline, sized for 70% at the derivative's first synthesis (``FLOW_CORE_UTILIZATION=0.70``, which the floorplan check holds it to) and kept as its height (``FLOW_DIE_HEIGHT=124.20`` in ``grades/low_power_compact.mk``), from which ``flow/floorplan.tcl`` derives the macro rows, pins, M7 bands and power grid as it does release 1.1's
- the pins' places, which move with the edges, and so the pitch of the engine array
- the implementation, anew from synthesis in ``build/compact``

Outline
~~~~~~~

The derivative's synthesized netlist is release 1.3's (98,665 cells), and the floorplan derives its core as in the Outline section above (run 048):

=============================================  =================================================================
quantity                                       value
=============================================  =================================================================
macros                                         7,232.0 um2, as above
synthesized cells                              13,789.4 um2
core at 70%                                    (7,232.0 + 13,789.4) / 0.70 = 30,031 um2
core of a 2:1 die of height H, 1.08 um margin  (2H - 2.16) x (H - 2.16), so H = 124.16 um
H on the 0.54 um step nearer 70%               124.20 um (69.95%), against 123.66 um (70.57%)
die                                            248.40 x 124.20 um = 30,851.3 um2, 11.1% less than 34,721.4 um2
core                                           246.24 x 122.04 um = 30,051.1 um2, 452 rows
=============================================  =================================================================

Ninety-six engines then take 2.962 mm2 in place of 3.333 mm2, 0.372 mm2 less. The setting is 0.70 and not the largest die under the limit (124.74 um, 31,120 um2, 69.34%): the floorplan takes the step nearer its target, and at 0.69 that would be 125.28 um, whose die of 31,390 um2 breaks the limit. The floorplan check (``scripts/check_layout.py``) holds the floorplan to the derivative's own 70% within one point, where it holds release 1.1's to 62%.

Utilization, measured by ``scripts/utilization.py`` on each stage's DEF (cells with taps, fill aside, and macros against the core's rows; in brackets the cells against the core less the macros):

==============  ================  ================
stage           release 1.3       release 1.5
==============  ================  ================
floorplan       62.51% (52.34%)   70.43% (61.06%)
placement       70.68% (62.72%)   80.49% (74.31%)
routed          71.83% (64.18%)   81.21% (75.25%)
==============  ================  ================

Rows and pins
~~~~~~~~~~~~~

The macro rows keep their rule: from 15 um east of the LLR macros to 15 um short of the core's east edge, with the channels taking the width that the macros leave, at least 10 um:

=========  ======  ========  ===============================================  ======================
row        macros  channels  channel width                                    release 1.3
=========  ======  ========  ===============================================  ======================
north      8       4         (167.99 - 8 x 8.36) / 4 = 25.28 um               29.06 um
south      9       5         (167.99 - 9 x 8.36) / 5 = 18.55 um               21.57 um
=========  ======  ========  ===============================================  ======================

The two LLR macros stand 15 um from the core's west edge with 9.48 um between them and the core's edges (12.00 um in release 1.3), their pins facing east across the 15 um channel. Each macro keeps its 2 um halo and its orientation rule.

The pins keep their edges, layers and order. On the west edge the 261 input pins share the core's height less a micron at each end, 120.04 um, so they stand 0.460 um apart (0.920 um on each of M4 and M6), against 0.489 um in release 1.3; the 69 output pins of the east edge stand 1.740 um apart (1.849 um). On the south edge ``clk`` stays in the middle of the free stretch nearest the die's middle, and the 33 test pins share the free stretches between the macros' halos. There the even spread would put 18 test pins west of the clock, where the order has 17 (``scan_en`` to ``scan_out[7]``), so the floorplan spreads those 17 over the stretches west of the clock and the other 16 over those east of it (run 049).

M7, grid and drop
~~~~~~~~~~~~~~~~~

M7 has 3,881 tracks across the narrower die. The bands keep the DSP's period, 32 tracks every 96 from the die's west edge: 41 bands, 1,312 tracks, 33.8% (43 bands and 33.4% in release 1.1). The band at the east edge is whole, so the share is slightly above a third.

The grid keeps its straps and pitches: M5 pairs in the middle of each free stretch between M7 bands (40 pairs across the core, 43 in release 1.3), M8 pairs every 5.4 um (22, against 24) and M9 pairs every 12.288 um (20, against 21), the last being the engine's power pins. The current per unit of area rises with the smaller die, by about 11% at release 1.3's power, while each strap keeps its width and pitch, so the drop should stay near release 1.3's 2.02%. Sign-off measured 1.84% (12.9 mV) (run 050).

Long routes
~~~~~~~~~~~

The die is 15.1 um narrower and 7.6 um lower. ``make spans`` measures the wire of the nets that each macro group drives, of the LLR input ports' nets, and where the slip node's registers lie, in release 1.3's routed database and the derivative's:

==================================  =================================  =================================
route                               release 1.3                        release 1.5
==================================  =================================  =================================
posterior read data, 448 nets       18,444 um, 41.2 um a net           13,713 um, 30.6 um a net
delay-line read data, 384 nets      12,646 um, 32.9 um                 14,198 um, 37.0 um
check-state read data, 192 nets     6,767 um, 35.2 um                  6,257 um, 32.6 um
slip-belief read data, 64 nets      352 um, 5.5 um                     2,623 um, 41.0 um
LLR bank read data, 512 nets        13,176 um, 25.7 um                 14,972 um, 29.2 um
``in_data`` ports, 256 nets         1,001 um, 3.9 um                   682 um, 2.7 um
slip node's 10,749 registers, x     1.2 to 187.8 um                    1.2 to 174.3 um
==================================  =================================  =================================

The 448-bit posterior buses to the 64 lanes are 26% shorter, with the north row 15 um shorter. The slip-belief macro's 64 read nets run 41.0 um on average against 5.5 um, since the placer set their loads further from the macro in the middle of the north row, and the delay-line and LLR read data run 3 to 4 um more a net; none of them holds the worst path (Results below). The slip node's registers span 70% of the die's width in both layouts, so its spans shrink with the die. The whole routed wire is 849,893 um against 898,634 um (run 050).

Results
~~~~~~~

A trial placed and global-routed the derivative with release 1.3's settings before any other change (run 048). Global route ended with no overflow and the slip node's logic held the worst paths, as in release 1.3, so the plan added no setting, and the layout of run 050 is that flow with the south order kept. In run 050 setup is +28.4 ps at SS (the slip evidence sums, logic inside the slip gate's group), hold +7.7 ps at FF in both modes, and no path into a gate's enable comes within 40 ps. The clock tree before routing spans 298.5 to 317.1 ps of insertion with 18.6 ps of skew at SS, and after routing the registers' mean arrival is 280.6 ps with 20.3 ps of skew. The workload takes 201.9 mW at TT: 106.1 mW in the SRAM macros' Liberty, 39.8 mW in the registers, 14.9 mW in the clock tree and its gates, 10.5 mW in the rest of the logic and the specification's 30.5 mW for the macros, against 106.2, 39.7, 14.2, 10.6 and 30.5 mW (201.2 mW) in release 1.3. The static drop is 1.84% (12.9 mV).
