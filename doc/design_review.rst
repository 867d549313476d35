Gateway-LDPC design review
==========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review of the plan added cases S1 to S4. Each finding below was shown with a failing case, the plan was changed as the fix column says, and the last column names the test, assertion, model check or flow check that covers it. Bench runs are those of ``tb/gateway_ldpc_tb.sv`` (``+test=NAME``), and the core-level bench is ``tb/core/gateway_ldpc_core_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a delay line of one layer addressed by read slot, layer l+1 writes its Q into slot j a few cycles after layer l's last read, while layer l still fetches slot k for its write-back. Any write order other than the read order loses a Q, and a delayed layer-0 write-back loses them even in read order.
     - high
     - The delay line holds three layers of 20 slots, word ``(layer count mod 3) x 20 + read slot``, and the sequencer starts no layer whose slots are still being fetched.
     - core-level bench assertion that no delay-line word is written again before it is read, in every run of the bench (``make layer-latency``)
   * - R2
     - ``LANES`` between 33 and 63 still takes two cycles per circulant, because a circulant's 64 checks share one word. At 48 lanes a codeword takes about 4,050 cycles.
     - high
     - ``LANES`` is 64 or 32 only, and the RTL stops at elaboration for any other value. The engine is built at 64.
     - workload run's FIGURE lines against the locked goals
   * - R3
     - The 40-cycle layer latency was not visible at the ports, so a build with one more slip stage (41 cycles) passed every check.
     - medium
     - The sequencer records each codeword's largest layer latency, and the status reply returns it with the lane count. The bench prints it as a FIGURE, and a goal of 2,560 lane-cycles is locked.
     - core-level bench, which measures every codeword's latency from the posterior strobes and compares it with each reply, in every run of the bench; the locked goal
   * - R4
     - The size bar of 1.5 times ``cells`` would admit a netlist far above the planned 80,000 cells.
     - medium
     - ``cells`` is 107,000 (bar 160,500), twice the planned count, because synthesis settings alone move the count by half. The planned 80,000 is held by the placed-cell count in the README.
     - sign-off size check; the README's cell count
   * - R5
     - Layers 0 and 6 cover the same columns, so H has a second dependency and rank 510 at most. Random shift sets often leave the parity part below that, and most messages then have no codeword.
     - high
     - The specification states rank 510. Only shift sets whose parity part has rank 510 are accepted, the two free parity bits are named and set to 0, and the model asserts ``H c = 0`` for each codeword.
     - the model's matrix check; the syndrome of every generated codeword
   * - R6
     - Slip beliefs go stale when slip is disabled, after reset, or if reloaded in iteration 0. A codeword decoded with slip disabled reported the previous codeword's estimates, and a reload in iteration 0 put the previous codeword's belief into ``Leff_old``.
     - high
     - The belief registers are set to the initial belief at every codeword start, the reload runs from iteration 1 only, and a codeword decoded with slip disabled reports every estimate as 0.
     - ``slip_toggle`` run (slipped, slip disabled, slip enabled again); gate simulation from random and all-ones starts
   * - R7
     - Lane-normalized goals pass a 16-lane build, which takes exactly 156,800 lane-cycles per codeword.
     - medium
     - A goal ``bench_lanes`` of at least 32 is locked.
     - the locked goal
   * - S1
     - After a reset of one edge, ``in_ready`` stayed high for two more edges while the reset passed the tree, so the sender delivered two columns that the reset then erased, and every later codeword was shifted.
     - high
     - ``in_ready`` and ``out_valid`` are cleared directly by ``rst_n`` at the first low edge, and ``in_ready`` rises only after the whole tree has released.
     - ``reset`` run: a one-cycle reset in mid-traffic, ports checked from that edge, ``in_ready`` rising exactly 4 cycles after release, and a beat in that first cycle; the four-state reset check (``make reset-state``)
   * - S2
     - A reset of the engine alone in mid-codeword left the sender continuing with column 15, which the engine stored as column 0. Nothing in the stream could realign it.
     - high
     - Type 3 marks a codeword's first beat and sets the column count to 0. After reset, and after column 39, type-0 beats are discarded and counted until a type-3 beat arrives.
     - ``reset`` run with ``reset_after`` vectors (25 discarded beats, then clean codewords); ``config_status`` run
   * - S3
     - A status request inside a codeword could be read as answered after that codeword, and with a full request queue the input then stopped for good.
     - medium
     - A request is answered after the output of every codeword loaded before it and before that of the codeword being loaded, so no reply waits for input.
     - ``config_status`` run with a request inside a codeword
   * - S4
     - With ``out_ready`` low for 300 cycles at the first status beat, the next codeword's first slip writes overwrote the estimates that were still waiting to be sent.
     - high
     - The estimates are copied into the packer during the read-out, and the next read-out waits until the packer has sent them.
     - ``stalls`` runs, which hold the first status beat of a codeword for 2,600 cycles while the next codeword decodes to its end

Review of the clock and scan change
-----------------------------------

Run 017 changed the clock plan: the SRAM clocks lead the registers, and the scan chains are stitched again in clock-leaf order after the tree. That change was reviewed in the same way, by working cases through the routed layout of the new flow. The SRAM paths held setup and hold at SS, TT and FF, and the restitch kept every chain's flops, ends, length and polarity. These faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The specification said that only three posterior macros lead by less than 60 ps. On the routed layout six SRAMs do (43.0 to 56.0 ps at FF), and the search ends at the net below the root for 18 of the 19.
     - low
     - The specification and run 017 give the routed leads at each corner.
     - run 017, from the routed layout
   * - C2
     - The clock tree stage measures the mean register arrival once, before the first tap. The taps on the root net then delay the registers to 169.2 ps at FF, so the leads in its log are 9 to 14 ps too large.
     - low
     - None in 1.0. The documents give the routed leads, and the log figures are named as measured before the taps. A later change of the stage can measure again after each tap.
     - run 017
   * - C3
     - The specification and a comment in ``flow/cts.tcl`` said that the SRAM write paths keep over 300 ps of setup slack at SS. The lead grows at SS (82.0 to 144.9 ps), and the worst write setup is +214.9 ps there, with read hold tightest at SS (+35.9 ps), on the SRAMs' typical-only views.
     - low
     - The specification and run 017 give the figures and mark them as estimates. The comment in the script is left until the stage changes again, since the released layout was built with it.
     - sign-off slack at SS, TT and FF
   * - C4
     - Both modes hold ``scan_en`` by case analysis, so the handover between shift and capture is not timed. With the shift budget's minimum delay of 0, ``scan_en`` falling just after the last shift edge fails hold at ``u_slip.llr_pipe[571]`` by 60.9 ps at SS (39.8 ps at FF). Run 012 had the same miss.
     - medium
     - Release 1.0 changed ``scan_en`` only while the clock was stopped. ECO 1 (release 1.1) times ``scan_en`` in the ``shift`` mode and puts two delay cells between the port and its first loads: worst hold on ``scan_en`` +77.0 ps at SS and +32.0 ps at FF.
     - sign-off slack in the ``shift`` mode (run 020); ``make scan-capture`` on the ECO's routed netlist, which lowers and raises ``scan_en`` with the clock running (run 020)

Review of ECO 1
---------------

ECO 1 times ``scan_en`` in the ``shift`` mode and adds two delay cells on its trunk (``eco/README.rst``). It was reviewed on its routed database and its sign-off reports. Every one of the 26,715 scan-enable and gate test-enable pins has a setup and a hold row at SS, TT and FF, the gates' latches see both checks met, and the functional slack of all 110,698 endpoints moved by less than 0.1 ps. These faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ``shift`` mode times a change of ``scan_en`` 0 to 1.6 ns after an edge with the next edge 4.0 ns later. The integration notes still gave the capture edges at the ``func`` period: with the first capture edge 709 ps after the last shift edge, setup at the slip clock gate's test enable fails by 1,170 ps at SS, and the same holds for the first unload edge after the last capture edge.
     - high
     - ``doc/interface.rst`` and ``doc/integration.rst`` (Scan) give the rule: each change of ``scan_en`` lies inside a clock period of 4.0 ns or more, and edges at the ``func`` period come only while ``scan_en`` stays at 0.
     - ``make scan-capture``, which changes ``scan_en`` with the clock running at 4.0 ns (run 020)
   * - E2
     - The Liberty views were written from the ``func`` mode, which holds ``scan_en`` at 0, so they had no arc on ``scan_en``. A top reading them with the hand-off ``shift.sdc`` found no path from ``scan_en`` and could check neither its setup nor its hold.
     - high
     - A second model per corner is written from the ``shift`` constraints (``gateway_ldpc_shift_{ss,tt,ff}.lib``). One model without the case setting was tried and moved an early output arc by 4.5 ps, because the timer credits the register copies' outputs as switching together only when the scan flops load their functional data.
     - ``make eco-views-check`` holds both modes' models to the layout at SS, TT and FF, ``scan_en`` included, and fails on ``tests/cases/checks/model_scan_en_cut.py`` (run 020)
   * - E3
     - No test simulated the handover with the clock running, and equivalence holds ``scan_en`` at 0, so nothing checked the two new cells' polarity or the capture through the clock gates.
     - medium
     - The scan capture test (``eco/scan_capture.patch``) loads the chains, captures with ``scan_en`` low and compares every flop with the RTL from the same state.
     - ``make scan-capture`` in ``make eco-own-checks`` (run 020)

Closure of grade 1600
---------------------

The 1.6 GHz grade is a new layout of the same RTL at 625 ps, with ``scan_en`` timed in ``shift`` as in release 1.1 but without an ECO (runs 023 to 027). Its closure showed these faults of the flow:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The flow's repairs timed ``func`` alone, which holds ``scan_en`` at 0, so nothing in the flow padded ``scan_en``. With release 1.1's ``shift`` constraints, one scan flop on the port net missed hold by 52.4 ps at SS and 33.4 ps at FF (run 024): the fault that ECO 1 mended on the 1.0 database.
     - high
     - The repair sessions of the clock tree and global route read the ``shift`` constraints as a second mode with scenes at SS and FF (``FLOW_SHIFT_SDC``), so hold repair pads ``scan_en`` like every other path (run 025).
     - the route checks' shift figures in ``make ci-flow-1600``, which fail on ``tests/cases/checks/route_shift_hold_bad.txt``; sign-off slack in ``shift`` at SS, TT and FF
   * - G2
     - ``buffer_ports`` leaves out inputs under case analysis, so ``scan_en`` met its tree's roots and a flop directly. In ``shift`` the port switches, and sign-off's electrical check failed: ``port_buffers: 1 ports meet logic with no buffer or pad between: scan_en`` (run 024).
     - medium
     - Where the flow times ``shift``, placement puts a BUFx4 on the port net once the tree is built, so the port meets one cell (run 027).
     - sign-off electrical (``port_buffers``)
   * - G3
     - Detailed routing left four end-of-line keep-out markers on M2 at the pins of two scan flops in the slip node after its second pass (run 026), with the same 16 tracks of global-route overflow as every other run.
     - medium
     - Each marker comes from the A1 wire of an abutting OAI31xp67 that ends inside the flop's keep-out, with no free site between the cells. When markers outlive the second pass, detailed routing now runs ``flow/route_mend.tcl``: the neighbour on the marker's side moves one site away with the cells that abut it (the flagged cell moves the other way where the row has no room), and only the moved cells' nets and the marker's net are routed again. On a trial route of the grade that brought the class back it mended four markers at two flops, with 15 nets rerouted and timing unchanged (run 034). A marker with no room stays, and the route checks fail on it.
     - the route checks' router violations in every flow of ``make ci``; sign-off routing and DRC

Clock gating of the low-power revision
--------------------------------------

The plan of the 43 clock gates of release 1.3 was reviewed before its RTL was written, from the requirements, the specification and the change alone, by someone with no part in the change. The cases worked were a gated port in the cycle after a stall, a reset in mid-traffic and the first access after it, scan shift and capture, read data held across gated cycles against the kit's unknown data after an edge without a read, the enable's setup against the SRAM clock's lead, hold at the SRAM inputs through the gate, each register gate's enable against the RTL's load conditions, power-up, and the saving. Two faults were found:

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - An ICGx2 behind the SRAM's BUFx8 makes the macro's clock pins about 28 ps later at FF and 56 ps later at SS. Eighteen of the 19 SRAMs already take their tap from the net below the root, so the tap search can't win the time back, and the worst SRAM write hold at FF would fall from +24.5 ps to about -5 ps. In the first trial ``g_posterior[6]`` got its clock 6 ps after the registers at FF.
     - medium
     - The clock-tree step puts each memory gate in place of the macro's BUFx8, sized to ICGx5 and driving one pin, and measures the lead at the latest pin behind the gates. The pins then arrive within 3 ps of release 1.1's (run 036).
     - the clock-tree log of every run; sign-off hold at FF on the SRAM inputs
   * - L2
     - The plan gave ``scan_en`` only to the memory wrappers. The packer and the loader have no ``scan_en`` input, so the read-out and input-beat gates would have had no test enable, and after a reset their 2,259 flops would take no shift edge, which breaks every chain through them.
     - low
     - Both units take ``scan_en`` and every new gate has it as its test enable.
     - ``make scan-shift`` in ``make own-checks-low-power``, which shifts every chain through all flops

The other cases worked without a fault. Every memory gate takes the wrapper's registered enable, which equals the macro's own enable pin at every edge, so the macro sees each access of release 1.1 at the same edge. The output registers load only in the cycle after a read edge, so no held or unknown word is taken. The read-out gate is open at every reset edge and covers every push into the FIFO. Each register gate's enable covers every load whose value is read later.

Checks that need a layout
-------------------------

Three rules of the plan can only be judged on a layout. The landing checks (``make ci``) judge each of them on the routed database that the flow builds at full size, and ``make signoff`` judges them again on the ECO's database. Run 021 is the latest such run.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - rule
     - check
     - run
   * - no register drives more than 32 sinks
     - ``make register-fanout`` on the routed DEF (largest 32, none over)
     - ``make own-checks`` in ``make ci``
   * - a third of the M7 tracks kept free in 43 bands
     - ``scripts/check_layout.py``: reserved tracks (1,376 of 4,118), no supply or signal shape in the bands
     - ``make ci-flow`` in ``make ci``
   * - scan shifts through the clock-gated registers
     - ``make scan-shift``: all 16 chains of the routed netlist, with the nine gates opened by ``scan_en``, shifted bit by bit in simulation; ``make scan-capture`` on the ECO's netlist captures through each gate
     - ``make own-checks`` in ``make ci``, ``make eco-own-checks`` in ``make signoff``

Weaknesses found later
----------------------

These were found by the mutant runs and by reasoning, and they stand as listed misses of the tests rather than faults of the design.

- A mutant that keeps a two-port wrapper's output register loading in every cycle (``read_pending`` stuck at 1, in ``u_check_state_1``) changes nothing at the ports. The models in ``macros/`` used to hold their read data between reads, which the kit does not promise. The kit's Liberty of fakeregfile_64x64 and fakeregfile_128x64 times ``rdata_out`` from every rising edge of ``rclk``, with no condition on ``ren_in``, and the kit's Verilog model of these cells (which has other pins) sets the read data to X in a cycle without a read. The project's models now do the same, with a word that changes at every such edge in a two-state simulator. Every bench run still passes, so the RTL relies on no held read data, and the mutant still survives (29 of 30 caught). It is equivalent at the ports: the lanes take a wrapper's read data only in the cycle after its read, when ``read_pending`` is 1 anyway, so the enable only saves power. With ``read_pending`` held at 1 in all three 128 x 64 wrappers, in all fourteen 64 x 64 wrappers or in both LLR banks, every bench run passed as well. No formal proof of that equivalence was run.
- The delay-line and latency rules were checked by the core-level bench on two vector sets only. The core-level bench now runs the top-level bench inside itself, so every one of its 11 runs is also checked at the macros (``make layer-latency``, 21 s in the four-state simulator). Sign-off cannot run it, because its bench must not reach inside the engine and its mutant and gate runs flatten the engine, so these assertions catch no mutant there.
- The equivalence proof of the routed netlist covers only power-ups in which every register copy of placement holds its original's value. Five copies of ``u_slip.u_belief_array.select_copy`` sit behind the slip clock gate and keep a different power-up value until the gate first opens (run 013).
