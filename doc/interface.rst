Gateway-LDPC interface
======================

The engine has one input stream and one output stream, both valid/ready, on one clock. The input carries codewords of channel LLRs, configuration beats and status requests. The output carries, for each codeword, its decoded information bits and two status beats, and it carries the replies to status requests. A transfer happens at a rising edge of ``clk`` at which both valid and ready are 1.

Ports
-----

==============  ===  =====  ===========================================================
port            dir  width  function
==============  ===  =====  ===========================================================
clk             in   1      clock, 709 ps in ``func``
rst_n           in   1      reset, active low, sampled at the rising edge
in_valid        in   1      input beat valid
in_ready        out  1      engine accepts a beat; driven by a register
in_type         in   2      beat type (below)
in_data         in   256    beat payload
out_valid       out  1      output beat valid
out_ready       in   1      receiver accepts a beat; goes only to registers
out_type        out  2      beat type (below)
out_last        out  1      last beat of a codeword's output, or a reply
out_data        out  64     beat payload
scan_en         in   1      scan shift enable; 0 in functional operation
scan_in         in   16     scan chain inputs
scan_out        out  16     scan chain outputs
==============  ===  =====  ===========================================================

Input beats
-----------

=======  ====================  ============================================================
type     name                  payload
=======  ====================  ============================================================
0        codeword beat         channel LLRs of columns 1 to 39, one column a beat
1        configuration         ``in_data[7:0]`` slip penalty, ``in_data[8]`` slip enable
2        status request        none (``in_data`` is ignored)
3        codeword first beat   channel LLRs of column 0
=======  ====================  ============================================================

A codeword is one type-3 beat followed by 39 type-0 beats, in column order. In the beat of column c, ``in_data[4k+3:4k]`` is the 4-bit LLR of element k (code bit ``64 c + k``), in two's complement with one fraction bit. A positive LLR favours bit value 0. Other beat types may stand between the beats of a codeword.

A type-3 beat always starts a new codeword at column 0. If a codeword was still incomplete, it is abandoned and its beats count as discarded. A type-0 beat that arrives while no codeword is open (after reset, or after column 39) is discarded and counted. The engine thereby realigns at the next codeword after any loss of beats.

A configuration beat sets the slip penalty and slip enable of every codeword whose first beat follows it, until the next configuration beat. A codeword that has already started keeps its settings. Other bits of ``in_data`` are ignored. After reset the penalty is 32 and slip is enabled.

Output beats
------------

For each codeword, in the order in which their last beats were accepted:

=======  ======  ========  ===================================================================
beat     type    out_last  payload
=======  ======  ========  ===================================================================
0 to 31  0       0         hard decisions of column i: ``out_data[k]`` is bit k, 1 when its posterior is negative
32       1       0         ``out_data[2c+1:2c]`` is the slip estimate of column c, c = 0 to 31
33       1       1         ``out_data[2c-63:2c-64]`` is the slip estimate of column c, c = 32 to 39; ``out_data[16]`` is 1 when every parity check is satisfied; ``out_data[26:17]`` counts the unsatisfied checks (0 to 512); the rest is 0
=======  ======  ========  ===================================================================

A slip estimate is the number of quarter turns that the engine found the channel to have applied to that column. Every estimate of a codeword decoded with slip disabled is 0.

A status request is answered by one beat of type 2 with ``out_last`` at 1:

============  =============================================================================
bits          content
============  =============================================================================
7:0           number of check-node lanes (64)
15:8          largest layer latency, in cycles, of the last codeword output before this reply
31:16         cycles from the start of that codeword's posterior initialization to its last write-back, saturating at 65,535
47:32         beats discarded since reset, saturating at 65,535
55:48         slip penalty that the next codeword will get
56            slip enable that the next codeword will get
63:57         0
============  =============================================================================

Fields 47:32 to 56 are taken when the request is accepted, so a reply does not depend on how long it waits. Fields 15:8 and 31:16 describe the codeword output just before the reply, and they are 0 when no codeword has been output since reset. The layer latency counts from the cycle of a layer's last posterior read strobe to the cycle of its last posterior write strobe, slip update included.

Ordering
--------

Codeword outputs leave in the order in which the codewords' last beats were accepted, and a codeword's 34 beats are never interleaved with another's. A status request is answered after the output of every codeword whose last beat was accepted before the request, and before the output of any codeword whose last beat comes after it. A request that arrives inside a codeword is therefore answered before that codeword's output. A request waits from its acceptance until its reply is taken. At most four requests can wait at once, so the engine never waits for input to answer one.

With ``out_ready`` held at 1, the 32 data beats of a codeword leave one a cycle, its first status beat is taken at most 37 cycles after the last data beat and the second in the next cycle, and a reply is taken 4 cycles after its request is accepted or in the cycle after the beat ahead of it, whichever is later.

Flow control
------------

``out_valid``, once 1, stays 1 with ``out_type``, ``out_last`` and ``out_data`` unchanged until the beat is taken. ``out_ready`` may change in any cycle.

``in_ready`` falls only in the cycle after a transfer, or at a reset edge, and rises when the engine can take any type of beat. It is 0 while no LLR bank is free (each holds a codeword that is loaded or decoding), while four status requests wait, and during and after reset as below. The sender holds its beat until ``in_ready`` is 1.

The engine holds four codewords at most: the rest of one in the output packer, one in the posterior and one in each LLR bank. With ``out_ready`` held low, the output of a codeword stops, the codewords behind it stop in turn, and the input stops once both LLR banks are full.

Reset
-----

``rst_n`` low at any rising edge resets the whole engine. One edge is enough. ``in_ready`` and ``out_valid`` are 0 from that edge on. Everything in flight is lost: a beat transferred at that edge, codewords being loaded, decoded or output, and waiting status requests. The configuration returns to its default and the discarded-beat count to 0. ``in_ready`` rises again exactly 4 cycles after the first edge at which ``rst_n`` is sampled high, once the reset has passed the pin register and both levels of the tree, and the engine accepts a beat in that very cycle. Type-0 beats are discarded until a type-3 beat arrives.

Timing at the ports
-------------------

The budgets in the ``func`` mode count from the mean clock arrival at the port registers. Each grade has its own, the 1.41 GHz part's scaled with the period and rounded up to the picosecond in the 1.6 GHz grade:

=====================================================================================  ================  ===============
budget outside the engine                                                              1.41 GHz, 709 ps  1.6 GHz, 625 ps
=====================================================================================  ================  ===============
input delay on ``in_valid``, ``in_type``, ``in_data``, ``rst_n`` and the test inputs   285 ps            252 ps
output delay on ``out_valid``, ``out_type``, ``out_last``, ``out_data``, ``scan_out``  320 ps            283 ps
``in_ready`` (output) and ``out_ready`` (input)                                        355 ps            313 ps
=====================================================================================  ================  ===============

The minimum outside delay is 0 on every port in both grades. In the ``shift`` mode (4.0 ns) every port has 1.6 ns outside, in both grades. Every port is driven or loaded as a BUFx2 cell with 10 fF. The cycle-level behaviour above is the same in both grades. The low-power revision of the 1.41 GHz part (release 1.3) changes nothing at the ports: its pins, budgets, cycle-level behaviour and cycle counts are those of release 1.1, and only its clock latency, which its views give, differs. The low-power revision of the grade (release 1.4) changes nothing at the ports either: its pins, budgets, cycle-level behaviour and cycle counts are those of release 1.2, and only its clock latency, which its views give, differs. The compact derivative (release 1.5) changes nothing at the ports either: its ports, budgets, cycle-level behaviour and cycle counts are those of release 1.3, its pins keep their edges, layers and order, and only their places on its smaller outline and its clock latency, which its views give, differ.

``scan_en`` is timed in the ``shift`` mode like the other test pins. It may change 0 to 1.6 ns after a rising edge of ``clk``, counted like the other budgets from the clock at the registers, and the next rising edge must come at least 4.0 ns after the edge that it follows. Edges at the functional period are allowed only while ``scan_en`` stays at 0, between the first and the last capture edge. From the port, a change of ``scan_en`` settles at every scan flop and at the test enables of the nine clock gates within 1.60 ns at SS in the 1.41 GHz part, and within 0.40 ns in the 1.6 GHz grade, whose flow times the ``shift`` mode and buffers the port. In the low-power revision it settles at every scan flop and at the test enables of its 52 clock gates within 0.41 ns, since its flow does the same, in the low-power revision of the grade within 0.55 ns (run 047), and in the compact derivative within 0.89 ns (run 053). The rules above hold for all five. With the clock stopped, ``scan_en`` may change at any time after the last edge, provided the next edge comes at least 2.4 ns after the change.
