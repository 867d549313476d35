Gateway-LDPC specification
==========================

Gateway-LDPC is one decoder engine of a 100G coherent access DSP, which places 96 of them after its demapper. It decodes a rate-0.8 quasi-cyclic LDPC code of 2,560 bits by layered offset min-sum in exactly 12 iterations, and it tolerates 90-degree phase slips of the 16QAM constellation by keeping a four-state slip belief for every column of the code. The engine is one flat hard macro in ASAP7 at 1.41 GHz (709 ps) with 19 SRAM macros. The Python model in ``model/`` is the bit-exact reference for everything below, and ``doc/interface.rst`` specifies what is seen at the ports.

Names
-----

=================================  =====================================================
item                               name
=================================  =====================================================
level (top module)                 ``gateway_ldpc``
clock                              ``clk``
reset                              ``rst_n``, active low, synchronous to ``clk``
modes                              ``func`` (709 ps) and ``shift`` (scan shift, 4.0 ns)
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
- rank. Layers 0 and 6 cover the same columns, so their rows add up to the same word, and the rows of layers 1 to 5 add up to the rows of layer 7. H therefore has rank 510 at most. The search accepts only shift sets for which H and its parity part (columns 32 to 39, a 512 x 512 matrix) both have rank exactly 510, so every 2,048-bit message has a codeword.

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
2. ``Q_j = sat6(P_j - R_old_j)``, stored as sign ``(P_j - R_old_j) < 0`` and magnitude ``min(|P_j - R_old_j|, 31)``. The sign ``q_j`` is stored as the new edge sign.
3. Running minimum over j in read order, starting from min1 = min2 = 31, index = 0, sign product = 0: if ``|Q_j| < min1`` then min2 = min1, min1 = ``|Q_j|``, index = j; else if ``|Q_j| < min2`` then min2 = ``|Q_j|``. The sign product is the XOR of all ``q_j``. Ties keep the earlier index.
4. ``R_new_j``: magnitude ``min(max((j == index ? min2 : min1) - 2, 0), 15)``, sign ``sign_product XOR q_j``.
5. ``P_new_j = sat7(Q_j + R_new_j)`` (both as signed values), written back to ``P[c_j][(r + s_j) mod 64]``.

The final state (min1, min2, index, sign product) and the 20 edge signs are stored for the layer's next iteration.

The limit of 15 on a check message is ours. With the full range of 29, a converged posterior reaches 60, and Q, which saturates at 31, can no longer hold what the other checks of the column gave. One weak check then drags its columns down, the loss spreads, and the word decays toward its complement, which is also a codeword because every check has even weight. In the model, 27 of 40 clean codewords at an Es/N0 of 13 dB failed that way, against 8 with the limit, and any limit from 11 to 23 behaved alike. In layers 6 and 7, the posterior word of each column passes through the slip node between step 5 and the write.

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
4. ``nb(s) = sum over existing neighbours n of max_s'(Bp_n(s') - penalty * d(s, s'))``, where ``d`` is the distance around the circle (0, 1 or 2 quarter turns).
5. ``raw(s) = ev(s) + nb(s)``, exact (at most 14 bits).
6. ``B_c(s) = max(raw(s) - max_s' raw(s'), -2048)``, so the best state is 0.

Finally, for each quadrant bit:

7. ``Leff_new = M(B_c, t, q)``.
8. The posterior written back is ``sat7(E + Leff_new)``. Elements 2 and 3 of each symbol are written as ``P_new`` unchanged.

``B_c`` is stored for the next iteration, in which it serves as ``Bp_c`` and as a neighbour belief. Neighbour beliefs are always those of the previous iteration, so the result does not depend on the order of updates within an iteration or on stalls.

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

Codeword transitions
--------------------

Between two codewords the engine reads the finished posterior column by column for the output (hard decisions, the syndrome and the slip estimates), and initializes the posterior of the next codeword from its channel LLRs. Column c is read out before it is initialized. The slip estimates are copied into the output packer during this read-out, well before the next codeword's first slip write, and the next read-out waits until the packer has sent them.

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

Clocks, reset and test
----------------------

There is one clock domain. ``rst_n`` is registered at the pin and distributed by a tree of registers of at most 32 sinks each. A reset of any length (one edge is enough) clears every unit, drops all codewords in flight, and restores the default configuration. ``in_ready`` and ``out_valid`` are cleared directly by ``rst_n`` at the first edge at which it is low, and they stay low until the last level of the tree has released. Clock gates (kit ICG cells behind a wrapper) sit on each group of 8 lanes and on the slip node, with their test enable on ``scan_en``. Every flop is a scan flop, in 16 chains balanced within one flop. The SRAMs are not scanned. The ``shift`` mode holds ``scan_en`` at 1 and times shift at 4.0 ns, and ``func`` holds it at 0.
