Gateway-LDPC integration notes
==============================

Gateway-LDPC is one LDPC decoder engine of the 100G coherent access DSP, delivered as a flat hard macro in ASAP7 that runs at 1.41 GHz, or at 1.6 GHz in its second grade. The DSP places 96 copies in its engine array after the demapper. Each copy takes channel LLRs on its west edge, returns decoded bits on its east edge and has its test pins on the south edge. These notes are for the owner of the DSP's top level. The behaviour at the ports is specified in ``doc/interface.rst``, and the design, floorplan and clocking in ``doc/specification.rst``.

This is release 3. Releases 3.1 to 3.5 are releases 1.1 to 1.5 laid out anew, one for one, from RTL whose slip node recovers more slipped codewords and whose code has new shifts (Known limits). The shifts are the specification's code (specification, Code), so the encoder at the far end must use release 3's matrix, which ``python3 -m model.matrix`` prints, and a codeword of the release 1 and 2 code does not decode. Each part keeps the ports, outline, pin places and order, macro places, M7 bands, port budgets and view files of the release it replaces, so the top takes it in that release's place, and the release notes give its sign-off figures. The figures in the sections below were measured on the 1.x layouts and are not repeated for 3.x. Release 1.1, and with it 3.1, is the routed database of the 1.41 GHz flow with one ECO, which times ``scan_en`` through the handover between shift and capture (``eco/README.rst``). The layout figures below come from run 021, in which ``make signoff`` built commit 94a4574 from a fresh clone, and the sign-off figures from run 022, the release run on that same build.

The 1.6 GHz grade
-----------------

Release 1.2 adds a 1.6 GHz grade of the same engine: the same RTL, outline, pins, pin order, macro placement and M7 bands, closed at 625 ps at SS. It is a layout of its own, built by ``make signoff-1600`` in ``build/g1600`` from the same scripts with the grade's settings (``grades/``), and its views are written by the same steps into ``build/g1600/views/`` with the same file names. The DSP can place either part at the same pitch. Every section below gives the 1.41 GHz part's figures, and this one gives the grade's. Its figures below come from its release run, run 033, on the build of ``make signoff-1600`` from a fresh clone of commit bc1fcb8 (run 032).

To use the grade, the top changes:

- its clock to 625 ps, with the same 25 ps of setup and 8 ps of hold uncertainty at the pin
- the budgets of the paths to and from the engine, 252 ps outside on the LLR inputs, ``rst_n`` and the test inputs, 283 ps on the output data and 313 ps on both ready signals (table below), each counted as before from the mean clock arrival at the engine's registers
- its balance against the grade's clock latency, 289.0 ps at SS against 282.8 ps for the 1.41 GHz part
- the views: the grade's netlist, Liberty, SPEF, SDC and GDS replace the 1.41 GHz part's; its abstract has the same outline, pins and M7 bands
- its power grid and budget, for about 1.11 times the power of the 1.41 GHz part

Nothing else changes: the behaviour at the ports and every cycle count are the same, the ``shift`` mode and the scan rules are the same, and ``scan_en`` settles within 0.40 ns at SS instead of 1.60 ns, since the grade's flow times the ``shift`` mode and buffers the port.

==========================================  ==========================  ==========================
figure                                      1.41 GHz part (run 022)     1.6 GHz grade (run 033)
==========================================  ==========================  ==========================
clock period at SS                          709 ps                      625 ps
setup slack at SS / TT / FF                 +53.2 / +135.1 / +178.9 ps  +23.8 / +104.6 / +144.9 ps
hold slack at SS / TT / FF, both modes      +20.6 / +11.5 / +7.1 ps     +21.2 / +12.2 / +7.6 ps
mean clock arrival at SS / TT / FF, views   282.8 / 209.6 / 168.2 ps    289.0 / 214.9 / 172.7 ps
clock skew at the registers, sign-off       18.2 ps                     16.1 ps
power at TT with the workload, an estimate  258.5 mW                    286.0 mW
the same for 96 engines                     24.8 W                      27.5 W
static IR drop, engine's own                2.20% (15.4 mV)             2.44% (17.1 mV)
``scan_en`` settling at SS                  1.60 ns                     0.40 ns
payload per engine                          1.37 Gb/s                   1.55 Gb/s
==========================================  ==========================  ==========================

The grade's sign-off figures come from run 033 and the latencies from the views of run 032, built from commit bc1fcb8; runs 027, 028, 030 and 031 gave the same on the same layout. Power is taken as for the 1.41 GHz part (Power below), with the workload simulated at 625 ps; its SRAM part rests on the kit's typical-only views, so it is an estimate too. Of the 27.5 mW more, 18.7 mW are the SRAMs', whose power follows the clock, and the standard cells take the rest. The grade's port budgets are in the table of Port budgets below.

The low-power revision
----------------------

Release 1.3 adds a low-power revision of the 1.41 GHz part: the same function, cycle counts, ports, pins, pin order, outline, macro placement and M7 bands, with 43 more clock gates, so that the workload takes 201.2 mW at TT in place of 258.5 mW. It is a layout of its own, built by ``make signoff-low-power`` in ``build/low_power`` from a copy of the project with the revision's RTL patch (``low_power/``), and its views are written by the same steps into ``build/low_power/views/`` with the same file names. It takes the place of release 1.1 at the same pitch, and its figures below come from the sign-off of ``make signoff-low-power`` from a fresh clone of commit 1917b4a (run 038), which its release run on the same build repeated (run 039).

To use the revision, the top changes:

- its balance against the revision's clock latency, 307.7 ps at SS against 282.8 ps for release 1.1, since the tree balances the free tree against the new register gates
- the views: the revision's netlist, Liberty, SPEF, SDC and GDS replace release 1.1's; its abstract has the same outline, pins and M7 bands
- its power budget, about 0.78 times release 1.1's

Nothing else changes: the port budgets, the behaviour at the ports and every cycle count are the same, and so are the ``shift`` mode and the scan rules.

==========================================  ==========================  ==========================
figure                                      release 1.1 (run 022)       release 1.3 (run 038)
==========================================  ==========================  ==========================
setup slack at SS / TT / FF                 +53.2 / +135.1 / +178.9 ps  +27.5 / +123.9 / +171.1 ps
hold slack at SS / TT / FF, both modes      +20.6 / +11.5 / +7.1 ps     +21.7 / +12.4 / +7.1 ps
mean clock arrival at SS / TT / FF, views   282.8 / 209.6 / 168.2 ps    307.7 / 227.7 / 181.6 ps
clock skew at the registers, sign-off       18.2 ps                     25.6 ps
power at TT with the workload, an estimate  258.5 mW                    201.2 mW
the same for 96 engines                     24.8 W                      19.3 W
static IR drop, engine's own                2.20% (15.4 mV)             2.02% (14.1 mV)
==========================================  ==========================  ==========================

The revision's power by part, one engine and 96, on the same basis as below:

=========================================  ==========  ==========  =======================  ====================================================
part                                       one engine  96 engines  release 1.1, one engine  basis
=========================================  ==========  ==========  =======================  ====================================================
SRAM macros, their Liberty                 106.2 mW    10.20 W     140.3 mW                 the kit's typical-only SRAM views, so an estimate
SRAM macros, the specification's addition  30.5 mW     2.93 W      30.5 mW                  1.5 mW per two-port and 2.5 mW per single-port macro
registers                                  39.7 mW     3.81 W      53.5 mW                  the kit's Liberty at TT with the workload's activity
clock tree, gates included                 14.2 mW     1.36 W      19.8 mW                  the same
other logic                                10.6 mW     1.02 W      14.4 mW                  the same
all                                        201.2 mW    19.3 W      258.5 mW                 sign-off's ``power_mw``
=========================================  ==========  ==========  =======================  ====================================================

The SRAM gates take 34.1 mW of the 57.3 mW saved, the register gates 13.8 mW, and the clock tree behind them and the logic that follows the gated registers the rest. The parts come from ``scripts/power_parts.py`` on sign-off's power folder (runs 034 and 037). The revision's SDC files move by 80.0 ps and 126.1 ps earlier at TT and FF, and ``make views-check-low-power`` holds them and its models to its layout.

The low-power revision of the grade
-----------------------------------

Release 1.4 adds the low-power revision of the 1.6 GHz grade: release 1.3's clock-gated RTL closed at the grade's 625 ps, with the grade's port budgets and the same function, cycle counts, ports, pins, pin order, outline, macro placement and M7 bands, so that the workload takes 225.9 mW at TT in place of the grade's 286.0 mW. It is a layout of its own, built by ``make signoff-1600-low-power`` in ``build/lp1600``, and its views are written by the same steps into ``build/lp1600/views/`` with the same file names. It takes the place of the grade at the same pitch. Its figures come from run 044 on commit 4a1d939's layout, which the fresh clone of run 045 rebuilt byte for byte.

To use the revision in place of the grade, the top changes:

- its balance against the revision's clock latency, 277.1 ps at SS against 289.0 ps for the grade, in the views
- the views: the revision's netlist, Liberty, SPEF, SDC and GDS replace the grade's; its abstract has the same outline, pins and M7 bands
- its power budget, about 0.79 times the grade's

Nothing else changes: the port budgets, the behaviour at the ports and every cycle count are the grade's, and so are the ``shift`` mode and the scan rules. ``scan_en`` settles within 0.55 ns at SS in place of the grade's 0.40 ns (run 047).

==========================================  ==========================  ==========================
figure                                      release 1.2 (run 033)       release 1.4 (run 044)
==========================================  ==========================  ==========================
setup slack at SS / TT / FF                 +23.8 / +104.6 / +144.9 ps  +32.3 / +108.4 / +146.2 ps
hold slack at SS / TT / FF, both modes      +21.2 / +12.2 / +7.6 ps     +6.9 / +7.3 / +6.7 ps
mean clock arrival at SS / TT / FF, views   289.0 / 214.9 / 172.7 ps    277.1 / 204.2 / 163.1 ps
clock skew at the registers, sign-off       16.1 ps                     20.5 ps
power at TT with the workload, an estimate  286.0 mW                    225.9 mW
the same for 96 engines                     27.5 W                      21.7 W
static IR drop, engine's own                2.44% (17.1 mV)             2.25% (15.7 mV)
==========================================  ==========================  ==========================

The revision's power by part, one engine and 96, on the same basis as below:

=========================================  ==========  ==========  =======================  ====================================================
part                                       one engine  96 engines  release 1.2, one engine  basis
=========================================  ==========  ==========  =======================  ====================================================
SRAM macros, their Liberty                 120.3 mW    11.55 W     159.0 mW                 the kit's typical-only SRAM views, so an estimate
SRAM macros, the specification's addition  30.5 mW     2.93 W      30.5 mW                  1.5 mW per two-port and 2.5 mW per single-port macro
registers                                  45.6 mW     4.38 W      60.4 mW                  the kit's Liberty at TT with the workload's activity
clock tree, gates included                 17.4 mW     1.67 W      20.2 mW                  the same
other logic                                12.2 mW     1.17 W      15.8 mW                  the same
all                                        225.9 mW    21.7 W      286.0 mW                 sign-off's ``power_mw``
=========================================  ==========  ==========  =======================  ====================================================

The grade's parts come from ``scripts/power_parts.py`` on a power check of the grade's routed database, byte for byte that of run 032 (run 046), and the revision's from run 044. The SRAM gates take 38.8 mW of the 60.1 mW saved, the register gates 14.9 mW, and the clock tree and the logic behind the gated registers the rest. The revision's SDC files move by 72.9 ps and 114.0 ps earlier at TT and FF, and ``make views-check-1600-low-power`` holds them and its models to its layout.

The compact derivative
----------------------

Release 1.5 adds the compact derivative: release 1.3's engine, with the same RTL, function, cycle counts, ports, budgets and period, in a 2:1 outline of 248.40 x 124.20 um (30,851 um2) in place of 263.52 x 131.76 um (34,721 um2). Ninety-six engines take 2.962 mm2 in place of 3.333 mm2, 0.372 mm2 less. It is a layout of its own, built by ``make signoff-compact`` in ``build/compact``, and its views are written by the same steps into ``build/compact/views/`` with the same file names. Its figures come from run 050 on the layout that the fresh clone of commit 5e7b105 rebuilt byte for byte in run 052.

Unlike the other parts, it does not take release 1.1's place at the same pitch. The top changes:

- the array's pitch: 248.40 um east to west and 124.20 um north to south, if the engines abut
- the pin places: every pin keeps its edge, layer and place in the order, but the edges are shorter, so the pins stand closer (table below); the LEF gives each place
- the M7 bands: the same period from the engine's west edge, so band k spans x = 6.144 k - 0.016 um to 6.144 k + 2.032 um as before, but for k = 0 to 40 (41 bands, 1,312 of 3,881 tracks, 33.8%); as with release 1.1's width, 248.40 um is no whole number of band periods, so the top's buses follow each copy's bands from its west edge
- its balance against the derivative's clock latency, 280.6 ps at SS, in the views
- the views: the derivative's netlist, Liberty, SPEF, SDC, LEF and GDS

=====================================  ============================================  ============================================
pins                                   release 1.1 and 1.3                           release 1.5
=====================================  ============================================  ============================================
west, 261 input pins on M4 and M6      0.489 um apart, y = 2.316 to 129.420 um       0.460 um apart, y = 2.316 to 121.884 um
east, 69 output pins on M4 and M6      1.849 um apart, y = 2.988 um (``out_ready``)  1.740 um apart, y = 2.940 um (``out_ready``)
                                       to 128.748 um                                 to 121.260 um
south, ``clk`` on M5                   x = 121.788 um                                x = 117.228 um
south, 33 test pins on M5              x = 3.996 (``scan_en``) to 259.500 um         x = 3.948 to 244.812 um (``scan_out[15]``)
=====================================  ============================================  ============================================

Nothing else changes: the port budgets, the behaviour at the ports, every cycle count, the ``shift`` mode and the scan rules are release 1.3's.

==========================================  ==========================  ==========================
figure                                      release 1.3 (run 038)       release 1.5 (run 050)
==========================================  ==========================  ==========================
outline                                     263.52 x 131.76 um          248.40 x 124.20 um
setup slack at SS / TT / FF                 +27.5 / +123.9 / +171.1 ps  +28.4 / +169.7 / +205.7 ps
hold slack at SS / TT / FF, both modes      +21.7 / +12.4 / +7.1 ps     +21.7 / +12.3 / +7.7 ps
mean clock arrival at SS, sign-off          308.6 ps                    280.6 ps
clock skew at the registers, sign-off       25.6 ps                     20.3 ps
power at TT with the workload, an estimate  201.2 mW                    201.9 mW
the same for 96 engines                     19.3 W                      19.4 W
static IR drop, engine's own                2.02% (14.1 mV)             1.84% (12.9 mV)
==========================================  ==========================  ==========================

The derivative's power by part, one engine and 96, on the same basis as below:

=========================================  ==========  ==========  =======================  ====================================================
part                                       one engine  96 engines  release 1.3, one engine  basis
=========================================  ==========  ==========  =======================  ====================================================
SRAM macros, their Liberty                 106.1 mW    10.19 W     106.2 mW                 the kit's typical-only SRAM views, so an estimate
SRAM macros, the specification's addition  30.5 mW     2.93 W      30.5 mW                  1.5 mW per two-port and 2.5 mW per single-port macro
registers                                  39.8 mW     3.82 W      39.7 mW                  the kit's Liberty at TT with the workload's activity
clock tree, gates included                 14.9 mW     1.44 W      14.2 mW                  the same
other logic                                10.5 mW     1.01 W      10.6 mW                  the same
all                                        201.9 mW    19.4 W      201.2 mW                 sign-off's ``power_mw``
=========================================  ==========  ==========  =======================  ====================================================

The power density rises with the smaller die, 6.54 mW in 1,000 um2 against 5.79 mW, which the DSP's supply and thermal budget for the array must allow; the engine's own static drop is that of the table.

Hand-off
--------

``make eco-views`` writes every view from the ECO's routed database, the one that ``make signoff`` signs off, in one build. Each Liberty and SPEF corner is written in a session of its own:

==================  ===========================================================  =========================================================================
view                file                                                         content
==================  ===========================================================  =========================================================================
layout              ``build/eco/views/gateway_ldpc.gds``                         the engine with the kit's cells merged
abstract            ``build/eco/views/gateway_ldpc.lef``                         outline, pins, power pins and obstructions, with the M7 bands left open
netlist             ``build/eco/views/gateway_ldpc.v``                           routed Verilog netlist with the scan chains, without taps and fill
constraints         ``build/eco/views/func.sdc``, ``build/eco/views/shift.sdc``  the engine's two modes, with the port budgets as plain numbers
timing models       ``build/eco/views/gateway_ldpc_{ss,tt,ff}.lib``              Liberty of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
shift-mode models   ``build/eco/views/gateway_ldpc_shift_{ss,tt,ff}.lib``        Liberty of the ``shift`` mode, with the arcs of ``scan_en``
parasitics          ``build/eco/views/gateway_ldpc_{ss,tt,ff}.spef``             extracted wires, one file per corner
==================  ===========================================================  =========================================================================

The specification, the interface and the Python model in ``model/`` go with them. The model is the bit-exact reference for the engine's output. The kit provides no layout for its three SRAM macros, so their cells stay empty in the GDS, placed under their own names.

To build the views from a clean checkout, run ``make signoff``, which builds every stage of release 1.0, applies the ECO, writes the GDS and the views from the ECO's database, checks the views (``make eco-views-check``) and then signs the layout off. ``make eco-views eco-views-check`` alone builds and checks them without the sign-off. Every stage is rebuilt when the content of its inputs changes, so the views and the signed-off database always come from the same build. Release 1.0's views are still built by ``make views`` in ``build/views``. The 1.6 GHz grade's views, the same files with the shift-mode models, are built by ``make signoff-1600`` (or ``make views-1600 views-check-1600`` alone) in ``build/g1600/views/``.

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

The abstract LEF obstructs only the engine's own shapes on M7, and ``make eco-views-check`` holds it to the bands: in run 021 none of its 4,515 M7 shapes lies inside a band. The layout check of every landing holds the routed layout's own wires out of the bands too.

Power
-----

VDD and VSS reach the engine only through its M9 pins, vertical stripes of 1.6 um with one VDD and one VSS stripe every 12.288 um. The top's grid should join every stripe from above, since the engine's drop is measured with all of them as sources. Inside, M8 straps every 5.4 um, M5 straps every 6.144 um and the M1 and M2 rails carry the supply to the cells and macros.

The engine is designed to a static drop of 3% on each rail, which sign-off measures from the M9 pins taken as ideal sources, with the cells' power from the workload run. In the DSP, the drop across the top's grid up to those pins adds to the engine's own. The DSP's limit must therefore be divided between the levels, and the engine's 3% is its part, not the whole. The engine's own drop is 2.20% (15.4 mV) in run 022.

Sign-off's power figure is taken at TT on the routed netlist with its extracted wires, from a simulation of the workload (codewords back to back, slip on) at the 709 ps period. Its parts rest on different models:

=========================================  ==========  ==========  ==========================================================================================
part                                       one engine  96 engines  basis
=========================================  ==========  ==========  ==========================================================================================
standard cells, clock tree included        87.7 mW     8.42 W      the kit's Liberty at TT with the workload's activity
SRAM macros, their Liberty                 140.3 mW    13.47 W     the kit's typical-only SRAM views, so an estimate
SRAM macros, the specification's addition  30.5 mW     2.93 W      1.5 mW per two-port and 2.5 mW per single-port macro, which sign-off adds to each instance
all                                        258.5 mW    24.8 W      sign-off's ``power_mw``, run 022
=========================================  ==========  ==========  ==========================================================================================

The engine's total is therefore an estimate. Most of it rests on the kit's SRAM views, which are typical-only abstracts and not characterized memories. Leakage is 2.7 mW of it at TT, and about seven times that at SS. The static drop above is computed from the same instance powers.

Clock
-----

``clk`` is the engine's only clock, and every register and macro uses its rising edge:

===========  ========  ==========================================================
mode         period    use
===========  ========  ==========================================================
``func``     709 ps    decoding and scan capture, timed at SS, 0.63 V and 100 C
``shift``    4.0 ns    scan shift and capture, with the ``scan_en`` handover
===========  ========  ==========================================================

The engine's constraints carry 25 ps of setup and 8 ps of hold uncertainty, which must cover the clock's jitter at the pin. The engine builds its own clock tree from the pin, and the timing models include its insertion delay. The mean clock arrival at the engine's registers, with the extracted wires of run 021 and a BUFx2 driving the pin, is:

======  ================
corner  insertion delay
======  ================
SS      282.8 ps
TT      209.6 ps
FF      168.2 ps
======  ================

The port budgets below count from that mean arrival, so the top's registers that exchange data with the engine must be balanced against it, as the Liberty views give it. The SRAMs are clocked ahead of the registers, by 43 to 90 ps at FF and 82 to 145 ps at SS, to meet their hold. That is internal and shows in no port arc.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The engine has no synchronizer, so the top must deliver ``rst_n`` synchronized to ``clk`` and within the input budget of 285 ps. One edge with ``rst_n`` low is the minimum width, and it resets the whole engine. The clock must keep running, because the reset passes a tree of three registers before it reaches the units.

.. list-table::
   :header-rows: 1

   * - port
     - during reset
     - after reset
   * - ``in_ready``
     - 0 from the first edge with ``rst_n`` low
     - 1 exactly 4 cycles after the first edge with ``rst_n`` high
   * - ``out_valid``
     - 0 from the first edge with ``rst_n`` low
     - 0 until a codeword is decoded or a status request is answered
   * - ``out_type``, ``out_last``, ``out_data``
     - not valid
     - valid with ``out_valid``
   * - ``in_valid``, ``in_type``, ``in_data``
     - ignored, and a beat at the first low edge is lost
     - taken from the cycle in which ``in_ready`` rises
   * - ``out_ready``
     - ignored
     - as in operation

No transfer happens while any part of the engine is in reset. A copy can be reset alone, in the middle of traffic. Everything in flight in it is lost, the configuration returns to its default, and the sender must start again with a codeword's first beat (type 3), as the interface describes.

Port budgets
------------

The budgets are the delay outside the engine, from the mean clock arrival at its registers. Every input is taken as driven by a BUFx2_ASAP7_75t_L cell and every output as loaded with 10 fF. The minimum outside delay is 0 on every port.

=====================================================================  =========  ==================  =================  ===============
ports                                                                  direction  ``func``, 1.41 GHz  ``func``, 1.6 GHz  ``shift``, both
=====================================================================  =========  ==================  =================  ===============
``in_valid``, ``in_type``, ``in_data``, ``rst_n``, ``scan_in``         in         285 ps              252 ps             1.6 ns
``out_valid``, ``out_type``, ``out_last``, ``out_data``, ``scan_out``  out        320 ps              283 ps             1.6 ns
``in_ready``                                                           out        355 ps              313 ps             1.6 ns
``out_ready``                                                          in         355 ps              313 ps             1.6 ns
``scan_en``                                                            in         held at 0           held at 0          1.6 ns
=====================================================================  =========  ==================  =================  ===============

``in_ready`` is driven by a register and ``out_ready`` goes only to registers. ``out_data`` passes a multiplexer after its registers.

The handed-over SDC files stand alone. They give the clock, the derates, the case setting of ``scan_en`` in ``func``, the driving cell and load, and every port delay as a number relative to the clock at the pin: the budget plus the clock arrival at one register near the mean at SS, early or late as each check takes it. A comment in each file names that register, its arrivals and the mean latency of each corner. The numbers are for SS. At TT or FF every delay moves by the change in latency from SS, 73.2 ps and 114.6 ps earlier. Output delays also carry the timer's clock reconvergence credit against that register, so a few scan outputs have numbers of their own. ``make eco-views-check`` reads them on the final database at SS and holds every port's setup and hold slack to the project's own constraints within 0.01 ps. The project's own ``constraints/`` compute the same budgets with a helper of the sign-off installation, and they are not handed over. The 1.6 GHz grade's SDC files are written the same way from its own database (``build/g1600/views/``), with its budgets; at TT and FF its delays move by 74.1 ps and 116.3 ps earlier, and ``make views-check-1600`` holds them and its models to its layout.

Scan
----

Every register of the engine is a scan flop, 26,706 of them, in 16 chains of 1,669 or 1,670 flops. The SRAM macros and the nine clock gates are not scanned. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and its order is that of the routed netlist. The chains are stitched by place after placement and again in clock-leaf order after the clock tree.

The test controller drives ``scan_en`` from a register on the shift clock, and the ``shift`` mode times it like the other test pins, at every scan flop and at the test enables of the nine clock gates. A test runs as follows:

1. ``scan_en`` rises 0 to 1.6 ns after an edge of ``clk``, and the next edge comes at least 4.0 ns after that edge,
2. the chains shift at 4.0 ns or slower for as many cycles as the longest chain has flops,
3. ``scan_en`` falls 0 to 1.6 ns after the last shift edge, and the first capture edge comes at least 4.0 ns after that edge,
4. further capture edges may come at the ``func`` period while ``scan_en`` stays at 0,
5. ``scan_en`` rises 0 to 1.6 ns after the last capture edge, and the first unload edge comes at least 4.0 ns after it.

Each change of ``scan_en`` therefore lies inside a clock period of the ``shift`` mode. From the port, a change settles at every scan flop and gate within 1.60 ns at SS (sign-off, run 021), and the shift mode's worst slack on ``scan_en`` is +498.7 ps for setup at SS and +32.0 ps for hold at FF. A first capture edge at the ``func`` period right after ``scan_en`` falls would miss setup at the slip clock gate by over a nanosecond, so launch-off-shift patterns are not supported. With the clock stopped, ``scan_en`` may change at any time after the last edge, provided the next edge comes at least 2.4 ns after the change.

The clock gates pass the clock while ``scan_en`` is 1 and follow their own enables, which are scan flops, during capture. ``rst_n`` has no effect while shifting, because every flop then loads its scan input.

The scan flop (SDFH) has only an inverted output, so every flop of a chain passes on the inverse of what it holds. Patterns must allow for that. The value that reaches a flop has been inverted once for each flop before it, and a chain of odd length returns its input inverted, one of even length unchanged. Chains 7 and 15 have 1,670 flops and return their input unchanged, and the other 14 chains have 1,669 and invert it.

Release 1.0 held ``scan_en`` by case analysis in both modes and asked that it change only with the clock stopped. Release 1.1 times it in ``shift`` and holds it at 0 in ``func`` only. Two delay cells between the port and the root of its buffer tree give the hold margin (``eco/README.rst``).

Timing models and simulation
----------------------------

The Liberty views are written from the engine's own final database with its extracted parasitics, one corner per session. With several corners loaded in one session, every view would get the slow clock-to-output. The views are also written from constraints without the driving cell at the clock port, since the top gives its own. ``make eco-views-check`` reads each corner's model as a cell of a small top with the handed-over SDC's budgets and holds the setup and hold at every input and the clock-to-output at every output to the engine's own timing on its extracted layout, within 3 ps. In run 021 every arc of both modes was there and the largest difference was 1.4 ps (hold at ``in_type[1]``, FF), and 0.05 ps on ``scan_en``.

The functional models hold ``scan_en`` at 0 and have no arc on it. The shift-mode models are written from the ``shift`` constraints, so they carry the setup and hold arcs of ``scan_en`` as well, and the top should read them in its own shift mode.

The model's delay arcs carry no derate, while its setup and hold arcs already hold the engine's own derates. The top must therefore derate the engine's instance like any other cell.

The three SRAM macros have only a typical Liberty view, which the engine's timing uses at every corner with a derate of 10% either way on their cell delays. Every figure that rests on that view is an estimate: the slack of the engine's internal paths to and from the macros at SS and FF, and the macros' power. The port arcs in the engine's Liberty views do not pass through a macro, because every macro sits behind registered wrappers.

To simulate the engine in the DSP's RTL, use ``rtl/files.f`` with the project's behavioral models of the SRAM macros in ``macros/`` and a model of the kit's clock gate (``tb/cells/ICGx2_ASAP7_75t_L.v``). The kit's own Verilog models of the macros have other pins, or none at all. The project's models give unknown read data after any edge without a read, as the kit's views allow.

Cells and throughput
--------------------

The routed engine has 110,728 cells besides taps and fill, the two delay cells of the ECO included. SLVT cells are 10.81% of them (the limit is 32%, for the leakage of 96 engines), the rest LVT. No register drives more than 32 sinks.

The engine takes a codeword every 2,109 cycles at 64 lanes, 1.495 us at 709 ps. That is 1.37 Gb/s of payload (2,048 information bits a codeword) for one engine and 131.5 Gb/s for 96 engines. The last input beat of a codeword is followed by its first output beat after 2,113 cycles (run 022's bench).

Known limits
------------

- Slip recovery. The slip node recovers codewords in which a few columns slip. Of noiseless codewords with one slipped column, 16 messages for every column and state, it recovered every quarter turn and 638 of 640 half turns in the model, and neither loss passed the parity check. With columns 20 to 22 half-turned together it recovered 54 of 64 codewords. With transient slips of one to three columns it lost 6.5% of 2,000 codewords at 15 dB and 5.0% at 17 dB, and 4 and 1 of those came out as a wrong message with a clean parity check (run M04). It cannot recover a codeword in which most columns are slipped (run M01).
- Equivalence. The routed netlist is proved equal to the RTL only from power-ups in which every register copy of placement holds its original's value. Five copies behind the slip clock gate can keep a different power-up value until the gate first opens, and such power-ups are outside the proof.
- DRC. Sign-off's DRC deck judged 76 of the die's 378 windows of 10 um in run 022. The windows outside that draw were not judged.
- The views have not been read by a top-level flow.
