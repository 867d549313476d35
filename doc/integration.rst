Gateway-LDPC integration notes
==============================

Gateway-LDPC is one LDPC decoder engine of the 100G coherent access DSP, delivered as a flat hard macro in ASAP7 that runs at 1.41 GHz. The DSP places 96 copies in its engine array after the demapper. Each copy takes channel LLRs on its west edge, returns decoded bits on its east edge and has its test pins on the south edge. These notes are for the owner of the DSP's top level. The behaviour at the ports is specified in ``doc/interface.rst``, and the design, floorplan and clocking in ``doc/specification.rst``.

The figures below come from run 012, the routed layout of commit 4ce5990, and its whole sign-off. The RTL is frozen at commit 917d1bb.

Hand-off
--------

``make views`` writes the views from the final routed database, each Liberty and SPEF corner in a session of its own:

=============  ===================================================  =====================================================================
view           file                                                 content
=============  ===================================================  =====================================================================
layout         ``build/final/gateway_ldpc.gds``                     the engine with the kit's cells merged
abstract       ``build/views/gateway_ldpc.lef``                     outline, pins, power pins and obstructions
netlist        ``build/views/gateway_ldpc.v``                       routed Verilog netlist with the scan chains, without taps and fill
constraints    ``constraints/func.sdc``, ``constraints/shift.sdc``  the engine's two modes
timing models  ``build/views/gateway_ldpc_{ss,tt,ff}.lib``          Liberty at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
parasitics     ``build/views/gateway_ldpc_{ss,tt,ff}.spef``         extracted wires, one file per corner
=============  ===================================================  =====================================================================

The specification, the interface and the Python model in ``model/`` go with them. The model is the bit-exact reference for the engine's output. The kit provides no layout for its three SRAM macros, so their cells stay empty in the GDS, placed under their own names.

Outline and pins
----------------

The engine is 263.52 x 131.76 um (34,721 um2), a 2:1 rectangle with its long edges north and south, which matches the pitch of the engine array. Its pins are on these edges:

======================================================================  =====  =========
ports                                                                   edge   layers
======================================================================  =====  =========
``in_valid``, ``in_type``, ``in_data``, ``rst_n``, ``in_ready``         west   M4 and M6
``out_valid``, ``out_ready``, ``out_type``, ``out_last``, ``out_data``  east   M4 and M6
``clk``                                                                 south  M5
``scan_en``, ``scan_in``, ``scan_out``                                  south  M5
======================================================================  =====  =========

The supply pins are on M9 (below). The order of the pins along each edge is given in the specification's floorplan section, and the LEF gives their exact places. The input pins alternate between M4 and M6 in bus order, as do the output pins.

Routing over the engine
-----------------------

The engine's signals use M1 to M7, and M8 and M9 carry its supply mesh. A third of the M7 tracks are left open for the equalizer buses that cross the engine array. M7 runs north to south on a 64 nm pitch, with the engine's first track 16 nm from its west edge. The open bands are 32 tracks (2.048 um) wide and repeat every 96 tracks (6.144 um) over the full height: band k spans x = 6.144 k - 0.016 um to 6.144 k + 2.032 um, for k = 0 to 42, clipped at x = 0. That is 1,376 of the 4,118 M7 tracks, 33.4%. The top's buses must run on these tracks, so each copy must be placed with its M7 tracks on the top's track grid.

The bands are not symmetric about the engine's middle. A copy placed in MY would have them in other places, so the array should place every copy in R0, or the buses must follow each orientation's bands.

Power
-----

VDD and VSS reach the engine only through its M9 pins, vertical stripes of 1.6 um with one VDD and one VSS stripe every 12.288 um, and the top's grid should join every stripe, since the engine's drop is measured with all of them as sources. Inside, M8 straps every 5.4 um, M5 straps every 6.144 um and the M1 and M2 rails carry the supply to the cells and macros.

The engine is designed to a static drop of 3% on each rail, which sign-off measures from the M9 pins taken as ideal sources, with each two-port SRAM macro at 1.5 mW and each single-port macro at 2.5 mW (30.5 mW for the 19 macros) and the cells' power from the workload run. In the DSP, the drop across the top's grid up to those pins adds to the engine's own. The DSP's limit must therefore be divided between the levels, and the engine's 3% is its part, not the whole. The engine's own drop is 2.19% (15.3 mV), and its power at TT with the workload's activity is 257.4 mW (run 014).

Clock
-----

``clk`` is the engine's only clock, and every register and macro uses its rising edge:

===========  ========  ==========================================================
mode         period    use
===========  ========  ==========================================================
``func``     709 ps    decoding and scan capture, timed at SS, 0.63 V and 100 C
``shift``    4.0 ns    scan shift
===========  ========  ==========================================================

The engine's constraints carry 25 ps of setup and 8 ps of hold uncertainty, which must cover the clock's jitter at the pin. The engine builds its own clock tree from the pin, and the timing models include its insertion delay. The port budgets below count from the mean clock arrival at the engine's port registers, so the top's registers that exchange data with the engine must be balanced against that arrival as the Liberty views give it. At SS the clock reaches the engine's registers 287.6 to 303.9 ps after the pin (mean 292.0 ps), measured on the clock-tree database before routing.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The engine has no synchronizer, so the top must deliver ``rst_n`` synchronized to ``clk`` and within the input budget of 285 ps. One edge with ``rst_n`` low resets the whole engine, and the clock must keep running, since the reset passes a tree of three registers before it reaches the units. ``in_ready`` and ``out_valid`` fall at the first low edge and no transfer happens while any part of the engine is in reset. ``in_ready`` rises exactly 4 cycles after the first edge with ``rst_n`` high, as the interface specifies.

A copy can be reset alone, in the middle of traffic. Everything in flight in it is lost, and the sender must start again with a codeword's first beat (type 3), as the interface describes.

Port budgets
------------

The budgets are the delay outside the engine, from the mean clock arrival at its port registers. Every input is taken as driven by a BUFx2_ASAP7_75t_L cell and every output as loaded with 10 fF. The minimum outside delay is 0 on every port.

=====================================================================  =========  =================  ==================
ports                                                                  direction  ``func``, outside  ``shift``, outside
=====================================================================  =========  =================  ==================
``in_valid``, ``in_type``, ``in_data``, ``rst_n``, ``scan_in``         in         285 ps             1.6 ns
``out_valid``, ``out_type``, ``out_last``, ``out_data``, ``scan_out``  out        320 ps             1.6 ns
``in_ready``                                                           out        355 ps             1.6 ns
``out_ready``                                                          in         355 ps             1.6 ns
``scan_en``                                                            in         held at 0          held at 1
=====================================================================  =========  =================  ==================

``in_ready`` is driven by a register and ``out_ready`` goes only to registers. ``out_data`` passes a multiplexer after its registers. The SDC files compute the budgets from the mean clock arrival with a helper that they source from the sign-off installation (``/opt/signoff/sdc.tcl``), so the top's flow needs that file at the same path to read them.

Scan
----

Every register of the engine is a scan flop, 26,706 of them, in 16 chains of 1,669 or 1,670 flops. The SRAM macros and the nine clock gates are not scanned. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and its order is that of the routed netlist, since the chains are stitched in the layout.

To shift, the tester or the top's test controller:

1. sets ``scan_en`` to 1 while the clock is stopped,
2. clocks ``clk`` at 4.0 ns or slower for as many cycles as the longest chain has flops,
3. sets ``scan_en`` to 0, again with the clock stopped, and gives the capture edges at the ``func`` period.

The clock gates pass the clock while ``scan_en`` is 1 and follow their own enables, which are scan flops, during capture. ``rst_n`` has no effect while shifting, because every flop then loads its scan input.

The scan flop (SDFH) has only an inverted output, so every flop of a chain passes on the inverse of what it holds. Patterns must allow for that. The value that reaches a flop has been inverted once for each flop before it, and a chain of odd length returns its input inverted, one of even length unchanged. Chains 7 and 15 have 1,670 flops and return their input unchanged, and the other 14 chains have 1,669 and invert it.

Both SDC files hold ``scan_en`` by case analysis, so neither mode times the paths from the ``scan_en`` port to the 26,706 scan-enable pins and the nine gates. That is why the steps above change ``scan_en`` only while the clock is stopped. Its buffer tree is built in placement, and its delay is not reported.

Timing models and simulation
----------------------------

The Liberty views are written from the engine's own final database with its extracted parasitics, one corner per session. With several corners loaded in one session, every view would get the slow clock-to-output. The views are also written from constraints without the driving cell at the clock port, since the top gives its own.

The three SRAM macros have only a typical Liberty view, which the engine's timing uses at every corner with a derate of 10% either way on their cell delays. Every figure that rests on that view is an estimate: the slack of the engine's internal paths to and from the macros at SS and FF, and the macros' power. The port arcs in the engine's Liberty views do not pass through a macro, because every macro sits behind registered wrappers.

To simulate the engine in the DSP's RTL, use ``rtl/files.f`` with the project's behavioral models of the SRAM macros in ``macros/`` and a model of the kit's clock gate (``tb/cells/ICGx2_ASAP7_75t_L.v``). The kit's own Verilog models of the macros have other pins, or none at all.

Checked and not checked
------------------------

The abstract LEF of run 012 obstructs only the engine's own shapes on M7, 5,082 of them, and none lies inside the 43 open bands. A one-off count from the LEF and the layout's blockages showed that, and the landing checks do not repeat it on the LEF. The landing checks do hold the routed layout's own wires out of the bands. The views have not been read by a top-level flow, and the scan-enable tree's delay is not reported.
