Gateway-LDPC release notes
==========================

Releases 3.1 to 3.5
-------------------

Releases 3.1 to 3.5 are releases 2.1 to 2.5 laid out anew from RTL with new shifts in its code, one for one: 3.1 is the 1.41 GHz part (with ECO 1 on its routed database), 3.2 the 1.6 GHz grade, 3.3 the low-power revision, 3.4 the low-power revision of the grade and 3.5 the compact derivative. Each keeps its ports, outline, pin places and order, macro places, M7 bands and locked limits, and is built and judged by the same make targets and sign-off configuration as the release it replaces. The ports, formats and every cycle count are unchanged. The code is not, so the encoder at the far end must use release 3's matrix (``python3 -m model.matrix`` prints it).

What changed
~~~~~~~~~~~~

- The shifts of the code. In release 2's matrix, the half turns of columns 20 and 22 had the same syndrome, so a half turn of either read as one of the other under another message, and a half turn of columns 20 to 22 as column 21 alone. The matrix search now rejects two half-turn syndromes less than 64 checks apart, two quadrant-bit patterns with the same syndrome and a half turn equal to quadrant bits of two other columns, keeps the columns' layers and with them the schedule, and takes the ninth passing shift set (specification, Code, and run M04). The schedule and column ROMs and the vector sets are regenerated from it.
- In the model, with 16 messages for every column and state, every quarter turn and 638 of 640 half turns are recovered, against 608 before, and no loss passes the parity check. With columns 20 to 22 half-turned, 54 of 64 codewords are recovered, against none, and none comes out as a wrong message with a clean parity check, against all 64. With transient slips, 6.5% of 2,000 codewords are lost at 15 dB and 5.0% at 17 dB, against 7.0% and 8.0% on the same draws, and 4 and 1 of them come out as a wrong message with a clean parity check, against 13 and 22 (run M04).
- The bench's ``half_turns`` run, one of the sign-off's bench runs, sends codewords with columns 20 to 22 half-turned and with columns 20 and 22 half-turned alone under messages that differ in both columns' quadrant bits, and checks them against the sent messages and states. It fails on release 2's RTL. The ``one_slip`` run passes with all 120 codewords, so its pending row is gone. The undecodable set's half-turned codeword is drawn so that its output shows the length of the half-turn bar, which kills the slip unit's lead-count mutant again.
- The 1.6 GHz grade copies registers at 30 sinks, as the low-power grade does, so that a repair after the clock tree cannot take a register past 32 (run 067).

Sign-off
~~~~~~~~

Each part was laid out on the working build with ``THREADS=8`` (run 067) and judged there by a whole sign-off with ``--record``, one at a time, which gave it its rows in ``runs/signoff.csv``: release 3.3 in run 068, 3.4 in run 069, 3.2 in run 070, 3.1 in run 071 and 3.5 in run 072. Each passed on its first run with 29 checks. The own checks passed on every part's build (eight each), and equivalence with the RTL on every routed netlist. CI rebuilt every part's routed DEF byte for byte from a fresh clone of commit 9a1bd4c, and its lockstep, gates-open and gate pulse checks of both low-power revisions passed (run 073). ECO 1 still applies to release 3.1's routed database, so no ECO script was retired.

==============================  ==========================  ==========================  ==========================  ==========================  ==========================
figure                          release 3.1                 release 3.2                 release 3.3                 release 3.4                 release 3.5
==============================  ==========================  ==========================  ==========================  ==========================  ==========================
setup at SS / TT / FF           +35.6 / +155.2 / +196.0 ps  +23.3 / +110.8 / +149.1 ps  +15.8 / +125.1 / +172.6 ps  +26.0 / +119.3 / +158.6 ps  +27.0 / +158.2 / +195.1 ps
hold at FF, both modes          +6.7 ps                     +7.1 ps                     +6.8 ps                     +7.2 ps                     +7.5 ps
shift setup at SS               +501.9 ps                   +1,763.1 ps                 +1,748.2 ps                 +1,761.5 ps                 +1,753.0 ps
power at TT, an estimate        258.6 mW                    291.4 mW                    203.0 mW                    227.1 mW                    200.9 mW
static IR drop                  2.20% (15.4 mV)             2.44% (17.1 mV)             2.02% (14.1 mV)             2.25% (15.8 mV)             1.84% (12.9 mV)
clock skew, mean latency at SS  13.6 ps, 275.7 ps           8.6 ps, 283.5 ps            15.6 ps, 282.2 ps           12.2 ps, 288.7 ps           15.1 ps, 287.7 ps
tree before routing, SS         10.8 ps, 300.7 to 311.5 ps  8.9 ps, 307.6 to 316.5 ps   19.5 ps, 305.7 to 325.3 ps  15.8 ps, 311.1 to 326.9 ps  17.5 ps, 309.1 to 326.7 ps
utilization, floorplan          62.24%                      62.11%                      62.17%                      62.16%                      70.07%
cells, synthesized              99,736                      100,024                     99,459                      100,319                     99,459
cells, routed                   110,978                     110,891                     111,370                     111,893                     110,641
SLVT share                      8.87%                       17.38%                      7.89%                       15.61%                      7.73%
cell area                       17,106.9 um2                17,164.3 um2                16,986.3 um2                16,960.2 um2                16,855.2 um2
wire length                     842,299 um                  897,805 um                  893,209 um                  899,954 um                  806,807 um
sign-off run                    run 071                     run 070                     run 068                     run 069                     run 072
==============================  ==========================  ==========================  ==========================  ==========================  ==========================

Not run for these releases: ``make signoff-*`` and ``make release-*`` from fresh clones, so the release bars (``--release``) and the whole flow with the views from an empty build folder; the timed scan capture tests; ``make timing-classes``, so the worst port alone is not given; ``make congestion-map`` and ``make spans``.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

Those of releases 2.5 to 1.0 below stand for the part that each replaces, except where a figure above replaces theirs, and the ``one_slip`` miss of release 2 is closed. Added:

- The slip node still loses codewords with transient slips (6.5% at 15 dB and 5.0% at 17 dB in the model), and a few of them come out as a wrong message with a clean parity check (4 and 1 of 2,000), the ones at 15 dB on a codeword of weight 160 that the matrix checks do not cover (run M04).
- The matrix was chosen among the first 14 shift sets that pass every check, by the model's recovery on seed 1, and the figures above come from seed 2. Other assignments of columns to layers were not searched.

Releases 2.1 to 2.5
-------------------

Releases 2.1 to 2.5 are releases 1.1 to 1.5 laid out anew from the mended RTL, one for one: 2.1 is the 1.41 GHz part (with ECO 1 on its routed database), 2.2 the 1.6 GHz grade, 2.3 the low-power revision, 2.4 the low-power revision of the grade and 2.5 the compact derivative. Each keeps its ports, outline, pin places and order, macro places, M7 bands, settings and locked limits, and is built and judged by the same make targets and sign-off configuration as the release it replaces. The behaviour at the ports and every cycle count are unchanged, except that the slip node now recovers many more slipped codewords.

What changed
~~~~~~~~~~~~

- The write-back counts a saturated Q as 48, so a converged column keeps its posterior at its limit from layer to layer instead of decaying (specification, Layer update). The slip node bars half turns in iterations 0 to 2 and divides its raw metrics by four (specification, Slip node). Model, specification and RTL changed together, the low-power patches apply unchanged, and formats, iterations and cycle counts are those of before (run M03).
- Of noiseless codewords with one slipped column, the model recovers every quarter turn and 153 of 160 half turns, against 238 of 320 and 27 of 160 before. In release 2's matrix the half turns of columns 20 and 22 had the same syndrome, so no decoder could tell them apart, and releases 3.1 to 3.5 mend the matrix. With transient slips, 6.7% of codewords are lost at 15 dB and 7.0% at 17 dB, against 11.8% and 20.6% (run M03).
- The bench's ``one_slip`` run sends 120 noiseless codewords with one slipped column, every column and state, and checks the output against the sent message and states. It runs as ``make one-slip`` and ``make one-slip-low-power`` in CI, outside the sign-off's bench, and fails on four half turns (columns 20, 22, 25 and 28), which ``signoff/pending`` lists. The undecodable set gained a codeword that the half-turn bar's length changes, and the slip unit's unit bench follows the new node.
- The handed-over SDC files hold the period and every budget as numbers: 625 ps in the grade's files and 709 ps in the others', whatever the reader's Tcl or environment holds. The check of the text refuses any variable, and the views check runs without the grade's variables.
- Placement puts each port buffer back at its pin after timing-driven placement, so the Liberty model's lumped pins match the layout (run 055), and the floorplan keeps each part's frozen outline instead of deriving it from the synthesized area (run 056).

Sign-off
~~~~~~~~

Each part was built on the working build with ``THREADS=8`` (runs 055 and 056) and judged there by a whole sign-off with ``--record``, one at a time, which gave it its rows in ``runs/signoff.csv``: release 2.3 in run 059, 2.4 in run 060, 2.5 in run 061, 2.1 in run 062 and 2.2 in run 063. Each passed with 29 checks. Releases 2.5 and 2.1 passed on their second runs (runs 065 and 064), after their first ones (runs 061 and 062) failed only the rtl check's register pairing, which the common configuration's ``[[retimed]]`` list now covers. The own checks passed on every part's build (eight each), and equivalence with the RTL on every routed netlist (runs 057 and 062). CI rebuilt every part's routed DEF byte for byte from a fresh clone (runs 057 and 058), and its lockstep, gates-open and gate pulse checks of both low-power revisions passed. A first whole sign-off of release 2.1 failed only its die-area goal, before the floorplan kept the outline (run 056).

==============================  ==========================  ==========================  ==========================  ==========================  ==========================
figure                          release 2.1                 release 2.2                 release 2.3                 release 2.4                 release 2.5
==============================  ==========================  ==========================  ==========================  ==========================  ==========================
setup at SS / TT / FF           +21.2 / +174.8 / +206.9 ps  +23.5 / +100.5 / +141.0 ps  +29.7 / +150.5 / +186.7 ps  +31.4 / +106.4 / +145.6 ps  +47.4 / +147.0 / +183.3 ps
hold at FF, both modes          +2.4 ps                     +6.1 ps                     +7.2 ps                     +7.3 ps                     +7.9 ps
shift setup at SS               +311.3 ps                   +1,845.1 ps                 +1,309.0 ps                 +1,636.1 ps                 +1,685.9 ps
power at TT, an estimate        257.4 mW                    288.3 mW                    202.8 mW                    226.1 mW                    203.0 mW
static IR drop                  2.20% (15.4 mV)             2.45% (17.1 mV)             2.01% (14.1 mV)             2.24% (15.7 mV)             1.84% (12.9 mV)
clock skew, mean latency at SS  19.1 ps, 291.6 ps           20.9 ps, 287.8 ps           27.1 ps, 275.9 ps           23.7 ps, 309.6 ps           29.1 ps, 263.9 ps
tree before routing, SS         17.5 ps, 314.8 to 332.3 ps  12.6 ps, 310.0 to 322.6 ps  25.9 ps, 293.6 to 319.5 ps  16.5 ps, 331.6 to 348.1 ps  24.6 ps, 282.1 to 306.7 ps
utilization, floorplan          62.43%                      62.07%                      62.15%                      62.02%                      70.05%
cells, synthesized              100,620                     99,788                      99,530                      99,576                      99,530
cells, routed                   111,368                     110,624                     112,028                     110,903                     111,463
SLVT share                      7.40%                       19.02%                      8.50%                       15.57%                      10.07%
cell area                       17,104.0 um2                16,982.9 um2                17,013.8 um2                17,002.3 um2                17,153.2 um2
wire length                     838,418 um                  841,661 um                  899,375 um                  895,526 um                  829,740 um
sign-off run                    run 064                     run 063                     run 059                     run 060                     run 065
==============================  ==========================  ==========================  ==========================  ==========================  ==========================

Not run for these releases: ``make signoff-*`` and ``make release-*`` from fresh clones, so the release bars (``--release``) and the whole flow with the views from an empty build folder; the timed scan capture tests; ``make timing-classes``, so the worst port alone is not given; ``make congestion-map`` and ``make spans`` of release 2.5.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

Those of releases 1.5 to 1.0 below stand for the part that each replaces, except where a figure above replaces theirs. Added:

- The ``one_slip`` bench run fails on four of 120 noiseless codewords, all half turns (columns 20, 22, 25 and 28). Half turns of columns 20 and 22 have the same syndrome in this matrix, and for column 22 the engine returns the column-20 reading with a clean parity check, so a wrong message passes the parity flag. The other two, and 9 of 760 other single half turns in the model (20 messages for each column), were lost by the slip node's local decisions (run M03). ``signoff/pending`` listed the miss, so no part of release 2 is signed off by the requirements' definition. Releases 3.1 to 3.5 replace them.
- With transient slips of one to three columns, 6.7% of codewords are still lost at 15 dB and 7.0% at 17 dB, and persistent slips of most columns are not recovered (runs M03 and M01).
- The mutant that holds a two-port wrapper's read register enabled still survives the bench, and the own bench alone catches 90% of the low-power RTL's mutants, as at release 1.3.
- Release 2.1's hold slack at FF is +2.4 ps after the 8 ps uncertainty, against +7.1 ps in release 1.1, and its setup slack at SS +21.2 ps against +53.2 ps; the flow's route checks had given +7.1 ps and +17.4 ps (runs 056 and 064).

Release 1.5
-----------

Release 1.5 is the compact derivative of the low-power 1.41 GHz part: release 1.3's engine in a 2:1 outline of 248.40 x 124.20 um (30,851 um2), 11.1% smaller than release 1.1's, at 709 ps and with the workload's power at TT at most 225 mW, against a limit of 31,250 um2 (``signoff/gateway_ldpc_low_power_compact.limits.toml``). It is a new layout from synthesis, built by ``make signoff-compact`` in ``build/compact`` from a copy of the project with release 1.1's patches and release 1.3's RTL patches, with the settings of ``grades/low_power_compact.mk``, and judged with ``signoff/gateway_ldpc_low_power_compact.toml``, whose ``[frozen]`` table holds its ports and the edge and order of its pins to the routed 1.1 database. Releases 1.0 to 1.4 are unchanged.

.. image:: figures/layout_compact.png
   :alt: Routed compact derivative

The picture shows the derivative routed in run 050: the same rows as release 1.3 in the smaller outline, with narrower channels (25.28 um north, 18.55 um south) and the LLR macros 9.48 um apart.

.. image:: figures/congestion_compact.png
   :alt: Congestion map of the derivative's global route

The congestion map of run 050's global route (``make congestion-map``): the router's wires per gcell against each layer's tracks, blue under half, green, yellow at 80% and red at 100%, with the macros outlined. The hot gcells lie on the macros' M4 pin edges.

What changed
~~~~~~~~~~~~

- The floorplan sizes the core for a utilization that a setting gives (``FLOW_CORE_UTILIZATION``, 0.62 unless set, 0.70 for the derivative), and derives the outline, rows, pins, bands and grid from it (``flow/floorplan.tcl``). The floorplan check holds each layout to its own target (``scripts/check_layout.py``), and fails on release 1.3's floorplan judged at 70%.
- A trial placed and global-routed release 1.3's RTL copy with release 1.3's settings in the compact outline and measured it against release 1.3 by stage, layer, region, path class and part (run 048). Global route ended with no overflow and timing met, so the plan added no setting.
- The south edge keeps ``clk`` after ``scan_out[7]`` in every outline: where the even spread of the test pins would put another count west of the clock, each side gets its own (run 049, whose whole sign-off failed ``[frozen]`` pin order on that).
- New measurements: ``make utilization`` (``scripts/utilization.py``) at the floorplan, after placement and after routing; ``make congestion-map`` (``flow/route_segments.tcl``, ``scripts/congestion_map.py``) with a picture; ``make spans`` (``flow/spans.tcl``) for the long routes; and ``make timing-classes CLASSES_ESTIMATE=global_route`` on a global-routed database.
- ``make global-route-compact``, ``make route-compact`` and so on to ``make signoff-compact`` and ``make release-compact`` build and judge the derivative (``grades/grades.mk``), and CI runs its flow beside the other four.

Views
~~~~~

The derivative's views are the same files as release 1.3's, shift-mode models included, in ``build/compact/views/``, written by ``make signoff-compact`` or ``make views-compact`` from its routed database and checked by ``make views-check-compact``. Its LEF has the smaller outline and the pins' new places.

Sign-off
~~~~~~~~

The whole sign-off of the derivative ran on the working build with ``--record`` (run 050), which gave it its rows in ``runs/signoff.csv``. ``make signoff-compact`` then ran from a fresh clone of commit 5e7b105 with an empty build folder and passed with the same figures (run 052), and ``make release-compact`` passed with nothing open on the same build (run 054). Release 1.5 is signed off at commit 5e7b105. A first whole sign-off failed on the south pin order (run 049), and a fresh clone taken before the record's rows were committed failed only sign-off's record check (run 051).

Besides the sign-off, ``make signoff-compact`` passed the views check, the eight own checks, the lockstep against release 1.1, the bench with the gates held open, the gate pulse check and equivalence (run 052). The capture test with the routed delays passed at SS and FF, and ``make ci`` passed at 279057c, whose flow files are those of 5e7b105, with the derivative's flow beside the other four and the routed DEFs of releases 1.0 to 1.4 byte for byte as before (run 053). The derivative meets its power limit with 23.1 mW in hand, 201.9 mW against 225 mW, and its outline with 398.7 um2 in hand, 30,851.3 um2 against 31,250 um2.

==============================  ==========================  ==========================
figure                          release 1.3 (run 038)       release 1.5 (run 050)
==============================  ==========================  ==========================
die                             263.52 x 131.76 um          248.40 x 124.20 um
die area / core area            34,721.4 / 33,872.3 um2     30,851.3 / 30,051.1 um2
utilization, floorplan          62.51%                      70.43%
utilization, placed / routed    70.68% / 71.83%             80.49% / 81.21%
global route, left over         3 edges                     none (4 edges in the first route)
power at TT, workload           201.2 mW, an estimate       201.9 mW, an estimate
setup at SS / TT / FF           +27.5 / +123.9 / +171.1 ps  +28.4 / +169.7 / +205.7 ps
hold at SS / TT / FF            +21.7 / +12.4 / +7.1 ps     +21.7 / +12.3 / +7.7 ps
shift setup at SS               +1,732.7 ps                 +1,368.2 ps
worst port setup at SS          +45.5 ps (``out_ready``)    +66.3 ps (output data)
clock at the registers          25.6 ps skew, 308.6 ps      20.3 ps skew, 280.6 ps
clock tree before routing       14.9 ps, 329.8 to 344.8 ps  18.6 ps, 298.5 to 317.1 ps
static IR drop                  2.02% (14.1 mV)             1.84% (12.9 mV)
codeword rate                   2,109 cycles                2,109 cycles
last input to first output      2,113 cycles                2,113 cycles
cells, synthesized              98,665                      98,665
cells, routed                   110,323                     110,120
SLVT share                      8.44%                       10.52%
cell area                       16,945.1 um2                17,027.1 um2
wire length                     898,634 um                  849,893 um
==============================  ==========================  ==========================

Run 050 compares the derivative with release 1.3 figure by figure, power by part included.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

Those of 1.3, 1.1 and 1.0 below stand for the derivative too. Added for it:

- The array's pitch and the pins' places change: the top cannot take the derivative in release 1.1's or 1.3's place without moving its connections, and the power density rises by about 13%.
- The congestion map is the project's estimate from the router's segments against the layers' tracks before the router's margins; the overflow figures are the router's own.
- The derivative's outline is 30,851 um2, not the largest that the limit allows (31,120 um2 at 69.34%), because the floorplan takes the height step nearer its utilization target and 0.69 would give a die over the limit.
- ``scan_en`` settles at its 26,694 enable pins within 0.89 ns at SS, against 0.41 ns in release 1.3, and the ``shift`` setup slack is +1,368.2 ps against +1,732.7 ps. Both are inside the 4.0 ns shift period and the port's 1.6 ns, but why its buffer tree is slower was not looked into.
- Sign-off's rtl check rests 11 of its 83,981 compare points on random runs (the syndrome counters of the packer); the project's equivalence proof covers them, as for release 1.3.
- The DRC deck judged 65 of the die's 325 windows (runs 050 and 052).

Release 1.4
-----------

Release 1.4 is the low-power revision of the 1.6 GHz grade: release 1.3's clock-gated RTL closed at the grade's 625 ps, with the grade's port budgets and every other target of the grade, and the workload's power at TT at most 235 mW (``signoff/gateway_ldpc_1600_low_power.limits.toml``), against the grade's 286.0 mW. It is a new layout from synthesis, built by ``make signoff-1600-low-power`` in ``build/lp1600`` from a copy of the project with release 1.1's patches and release 1.3's RTL patches, with the settings of ``grades/1600_low_power.mk``, and judged with ``signoff/gateway_ldpc_1600_low_power.toml``, whose ``[frozen]`` table holds its ports, pins, pin order and outline to the routed 1.1 database. Releases 1.0 to 1.3 are unchanged.

.. image:: figures/layout_1600_low_power.png
   :alt: Routed low-power revision of the grade

The picture shows the revision routed in run 044, with the macros in release 1.1's places and each memory clock gate beside its macro's clock pin.

What changed
~~~~~~~~~~~~

- Release 1.3's RTL copy was first built with the grade's settings and measured by path class, clock group and part (run 041). It met 625 ps and 235 mW as it stood. The clock's added insertion comes from the slip node's two large gated subtrees, which the tree builder hung three buffers below the root. The worst setup class is logic inside one gated group, so the plan changed nothing for setup.
- The register copies of placement leave room for one more sink (``FLOW_REGISTER_SINKS=30``), because a repair after the clock tree gave one register of the first layout a 33rd sink (run 043). With the new placement the builder hangs the slip gate one buffer below the root, and the mean clock arrival at the registers falls to 277.7 ps (run 044).
- A hold aim of 8 ps before detailed routing was tried and not kept, since it gained 0.2 ps after routing (run 042).
- The gate pulse check: a bench that checks every gated clock pulse against its gate's enable and ``scan_en`` at the port, and that every one of the 52 gates opens and closes in the workload (``checks/gate_pulse_tb.sv``, ``make gate-pulse-low-power`` and ``make gate-pulse-1600-low-power``). It is an extra bench of both low-power revisions' sign-off configurations, and in run 043 the mutant check of release 1.4 no longer left the survivor that inverts ``scan_en`` at a memory gate's test enable.
- ``make timing-classes`` gives each register's clock group (``flow/clock_groups.tcl``) and counts paths into the gates' enables and paths between gated and free registers as classes of their own.
- The rtl check of sign-off lists ten register groups of the revision under ``[[retimed]]``, which synthesis at the grade's effort leaves unpaired (run 044).
- ``make route-1600-low-power`` and so on to ``make signoff-1600-low-power`` and ``make release-1600-low-power`` build and judge the revision (``grades/grades.mk``), and CI runs its flow beside the other three.
- The README is short, and the release history lives here.

Views
~~~~~

The revision's views are the same files as the grade's, shift-mode models included, in ``build/lp1600/views/``, written by ``make signoff-1600-low-power`` or ``make views-1600-low-power`` from the revision's routed database and checked by ``make views-check-1600-low-power``.

Sign-off
~~~~~~~~

The whole sign-off of the revision ran on the working build with ``--record`` (run 044), which gave it its rows in ``runs/signoff.csv``. ``make signoff-1600-low-power`` then ran from a fresh clone of commit 6b17177 with an empty build folder and passed with the same figures (run 045), and ``make release-1600-low-power`` passed with nothing open on the same build (run 046). Release 1.4 is signed off at commit 6b17177.

Besides the sign-off, ``make signoff-1600-low-power`` passed the views check, the eight own checks, the lockstep against release 1.1, the bench with the gates held open, the gate pulse check and equivalence (run 045). The capture test with the routed delays passed at SS and FF, and ``make ci`` passed at 6b17177 with the revision's flow beside the other three, with the routed DEFs of releases 1.0 to 1.3 byte for byte as before (run 047). The revision meets its power limit with 9.1 mW in hand, 225.9 mW against 235 mW.

==============================  ==========================  ==========================
figure                          release 1.2 (run 033)       release 1.4 (run 045)
==============================  ==========================  ==========================
power at TT, workload           286.0 mW, an estimate       225.9 mW, an estimate
setup at SS / TT / FF           +23.8 / +104.6 / +144.9 ps  +32.3 / +108.4 / +146.2 ps
hold at SS / TT / FF            +21.2 / +12.2 / +7.6 ps     +6.9 / +7.3 / +6.7 ps
shift setup at SS               +1,787.3 ps                 +1,682.4 ps
``scan_en`` settling at SS      0.40 ns                     0.55 ns (run 047)
worst port setup at SS          +27.5 ps (``out_ready``)    +37.5 ps (``out_ready``)
clock at the registers          16.1 ps skew, 290.4 ps      20.5 ps skew, 277.7 ps
clock slew at the registers     31.1 ps                     24.5 ps
static IR drop                  2.44% (17.1 mV)             2.25% (15.7 mV)
codeword rate                   2,109 cycles                2,109 cycles
last input to first output      2,113 cycles                2,113 cycles
cells, synthesized              100,543                     99,990
cells, routed                   111,120                     112,664
SLVT share                      15.84%                      16.91%
cell area                       17,054.5 um2                17,172.2 um2
wire length                     840,901 um                  902,681 um
==============================  ==========================  ==========================

The worst port setup comes from ``make timing-classes`` with sign-off's SPEF, that of run 028 for the grade and that of run 044 for the revision, on the same layouts. Run 046 compares the grade and both low-power revisions figure by figure, power by part included.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

Those of 1.3, 1.2, 1.1 and 1.0 below stand for the revision too, but for the clock latency, which is below the grade's. Added for it:

- The rtl check of sign-off pairs ten register groups, left by synthesis at the grade's effort, only over its random runs (``[[retimed]]``, run 044). The project's equivalence proof covers them.
- Hold at SS is +6.9 ps, against +21.2 ps in the grade: the new placement's tree leaves less skew in hand on the scan hops. Every corner keeps at least 6.7 ps.
- Global route ends with 4 edges over the adjusted capacity, all with free tracks, which detailed routing clears.
- The clock tree of the revision rests on where the tree builder hangs the slip node's two large gates. In the first layout they hung three buffers below the root and the registers' mean arrival was 307.1 ps (run 041); in the released layout 277.7 ps. A change of placement can move it back, and it stays within the insertion target either way.
- The gate pulse check binds to the kit's gate cell and runs on the RTL, whose 52 gates are all ICGx2. On a final netlist, where the flow resizes gates, it would count fewer, and its end-of-run failures follow the testbench's ``BENCH PASS`` line, where Verilator's exit code does not show them.

Release 1.3
-----------

Release 1.3 is the low-power revision of the 1.41 GHz part: the same function, cycle counts, ports, pins, outline, memories and timing targets as release 1.1, with the workload's power at TT at most 225 mW (``signoff/gateway_ldpc_low_power.limits.toml``). Release 1.1 took 258.5 mW, most of it in SRAM clock pins that the kit's views charge at every edge whatever the enables. The revision is a new layout from synthesis, built by ``make signoff-low-power`` in ``build/low_power``, from a copy of the project with release 1.1's patches and the revision's RTL patches (``low_power/``), and judged with ``signoff/gateway_ldpc_low_power.toml``, whose ``[frozen]`` table holds its ports, pins, pin order and outline to the routed 1.1 database. Releases 1.0 to 1.2 are unchanged and build byte for byte as before.

.. image:: figures/layout_low_power.png
   :alt: Routed low-power revision

The picture shows the revision routed in run 037, which run 038 rebuilt. The macros are in release 1.1's places, and each memory clock gate stands beside its macro's clock pin.

What changed
~~~~~~~~~~~~

- Release 1.1's power by part and the plan for the revision are in run 034. The plan of the 43 clock gates was reviewed before its RTL was written, and both findings were fixed (the design review, L1 and L2).
- 43 clock gates in the RTL, from ``low_power/clock_gates.patch`` on a copy of the frozen ``rtl/``: one on each SRAM port from its registered enable, and gates on the slip unit's word path, the packer's read-out logic, the LLR wrappers' request and read registers and the loader's beat registers, each with ``scan_en`` as its test enable (the specification's section on the low-power revision). The packer and the loader take ``scan_en``.
- The clock tree puts each memory gate in place of its macro's clock buffer, sized to ICGx5, and keeps the SRAM clock lead measured behind the gates (``flow/cts.tcl``), so that the lead holds (run 036). Releases 1.0 to 1.2 have no such gate, and their clock-tree databases are unchanged.
- Global route leaves M6 over the SRAMs and the M2 lane south of the rows their tracks in the revision (``FLOW_MACRO_LANES``), which takes the overflow before detailed routing from 8 edges to 3. The cause of the overflow of every earlier run is in run 034.
- Detailed routing mends router markers at cell pins that outlive its second pass (``flow/route_mend.tcl``, review G3). Layouts that route clean never enter the step.
- Own checks for the revision: a lockstep of every output in every cycle against release 1.1 in all bench runs (``make lockstep-low-power``), the bench with the gates held open at random (``make gates-open-low-power``), and the scan capture test comparing every macro clock pin with the RTL (``low_power/capture_gates.patch``).
- ``make route-low-power`` and so on to ``make equiv-low-power``, and ``make capture-timed-low-power``, run the revision's flow and each step after it (``grades/grades.mk``). ``make release-low-power`` runs the release bars on the build of ``make signoff-low-power``.
- ``make capture-timed-1600`` runs the capture test with routed delays on the 1.6 GHz grade, which passed at SS and FF (run 035).

Views
~~~~~

The revision's views are the same files as release 1.1's, shift-mode models included, in ``build/low_power/views/``, written by ``make signoff-low-power`` or ``make views-low-power`` from the revision's routed database and checked by ``make views-check-low-power``.

Sign-off
~~~~~~~~

The whole sign-off of the revision passed on the working build with ``--record`` (run 037), which gave it its rows in ``runs/signoff.csv``. ``make signoff-low-power`` then ran from a fresh clone of commit 1917b4a with an empty build folder and passed with the same figures (run 038), and ``make release-low-power`` passed with nothing open on the same build (run 039). Release 1.3 is signed off at commit 1917b4a.

Besides the sign-off, ``make signoff-low-power`` passed the views check, the eight own checks, the lockstep against release 1.1, the bench with the gates held open and equivalence (run 038). The capture test with the routed delays passed at SS and FF, and ``make ci`` passed at 1917b4a with the revision's flow beside the other two (run 040). The revision meets its power limit with 23.8 mW in hand, 201.2 mW against 225 mW.

==============================  ==========================  ==========================
figure                          release 1.1 (run 022)       release 1.3 (run 039)
==============================  ==========================  ==========================
power at TT, workload           258.5 mW, an estimate       201.2 mW, an estimate
setup at SS / TT / FF           +53.2 / +135.1 / +178.9 ps  +27.5 / +123.9 / +171.1 ps
hold at SS / TT / FF            +20.6 / +11.5 / +7.1 ps     +21.7 / +12.4 / +7.1 ps
shift setup at SS               +498.7 ps                   +1,732.7 ps
``scan_en`` settling at SS      1.60 ns                     0.41 ns (run 040)
worst port setup at SS          +51.7 ps (``out_ready``)    +45.5 ps (``out_ready``)
clock at the registers          18.2 ps skew, 282.0 ps      25.6 ps skew, 308.6 ps
clock slew at the registers     24.8 ps                     29.3 ps
static IR drop                  2.20% (15.4 mV)             2.02% (14.1 mV)
codeword rate                   2,109 cycles                2,109 cycles
last input to first output      2,113 cycles                2,113 cycles
cells, synthesized              99,321                      98,665
cells, routed                   110,728                     110,323
SLVT share                      10.81%                      8.44%
cell area                       17,209.5 um2                16,945.1 um2
wire length                     895,713 um                  898,634 um
==============================  ==========================  ==========================

The worst port setup comes from ``make timing-classes`` with sign-off's SPEF, that of run 022 for release 1.1 and that of run 037 for the revision, on the same layout as run 039. Run 038 gives the revision's own checks, line by line, and run 039 compares the two releases in more detail.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

Those of 1.1 and 1.0 below stand for the revision too. Added for it:

- The clock latency at the registers grew from 282.0 ps to 308.6 ps at SS, because the tree balances the free tree against the new register gates. The tree still meets the insertion target, 329.8 to 344.8 ps against 355 ps before routing, and the top balances against the revision's views.
- Register copies behind the new register gates, like the five behind the slip clock gate, can keep a power-up value unlike their original's until the gate first opens, so such power-ups are outside the equivalence proof.
- Two mutants survive that no test at the ports can catch: ``scan_en`` inverted at one memory gate's test enable, which only keeps that gate open, and a wrapper's read register held enabled, which release 1.1 lists too. Since release 1.4 the gate pulse check, an extra bench of release 1.3's configuration too, catches the first (run 047), but the release bars count the design's own bench alone.
- The lockstep check starts from unknown register values and so shows no power-up hazard of a gated register. The reset of the syndrome's flags through the read-out gate rests on the design review and the reset-state check.
- Global route still ends with 3 edges over the adjusted capacity, all with free tracks, which detailed routing clears (run 034). The earlier releases keep their 16 edges.
- The mend of router markers at cell pins was tried on a trial route of the grade with four markers (run 034). No signed-off layout has entered the step.

Release 1.2
-----------

Release 1.2 keeps the 1.41 GHz part of release 1.1 unchanged and adds a 1.6 GHz grade of the same engine: the RTL of the freeze (917d1bb), the outline, pins, pin order, macro placement and M7 bands of release 1.1, closed at 625 ps at SS, with port budgets scaled with the period (252, 283 and 313 ps) and every other target unchanged. The grade is a layout of its own, built by ``make signoff-1600`` in ``build/g1600`` and judged with ``signoff/gateway_ldpc_1600.toml``, whose ``[frozen]`` table holds its ports, pins, pin order and outline to the routed 1.1 database. With the grade's settings unset, every stage still gives release 1.0's and ECO 1's databases byte for byte. The DSP can place either part at the same pitch.

.. image:: figures/layout_1600.png
   :alt: Routed 1.6 GHz grade

The picture shows the grade routed in run 027, with the same macros in the same places as release 1.1.

What changed
~~~~~~~~~~~~

- Run 023 sorts release 1.1's timing classes at the grade's period and gives the plan for each.
- ``constraints/func.sdc`` reads the period and the port budgets as variables, the 1.41 GHz part's numbers by default. The grade's configuration sets them (``[[mode]] vars``) and the flow takes them from there (``scripts/mode_vars.py``).
- The grade's flow: synthesis at 625 ps and high effort, the ``shift`` mode with ``scan_en`` timed in the repair sessions of the clock tree and global route, a buffer on the ``scan_en`` port, and setup repair that aims 10 ps above zero before detailed routing (``grades/1600.mk``). Each setting is off for the 1.41 GHz part, whose databases are unchanged byte for byte.
- The grade needs no ECO: its layout gives ``scan_en`` its hold margin, and a change of ``scan_en`` settles in 0.40 ns at SS instead of 1.60 ns.
- ``make timing-classes`` groups the endpoints below a slack (``CLASSES_BELOW``, 0 by default) by path class at SS, TT and FF, and gives the slack through each port group. It reads ``CLASSES_DB`` (the final database) with the SPEF files ``SS.spef``, ``TT.spef`` and ``FF.spef`` of ``CLASSES_SPEF_DIR``, or else extracts them, under ``CLASSES_SDC`` (``constraints/func.sdc``), and writes to ``CLASSES_OUT``. In a variant's copy it runs on the variant.
- ``make ci`` builds the grade beside the 1.41 GHz part, with its early sign-off, layout checks and equivalence.
- ``make signoff-1600`` builds release 1.1's database first, for the grade's ``[frozen]`` table, then the grade from synthesis through routing in ``build/g1600``, its GDS, views and their check, the whole sign-off in ``build/signoff_1600``, its own checks and equivalence. ``make release-1600`` runs the release bars on that build in ``build/signoff_1600_release``. ``make route-1600``, ``make gds-1600`` and so on to ``make equiv-1600`` run the grade's flow and each step after it (``grades/grades.mk``).

Views
~~~~~

The grade's views are the same files as release 1.1's, shift-mode models included, in ``build/g1600/views/``, written by ``make signoff-1600`` or ``make views-1600`` from the grade's own routed database and checked by ``make views-check-1600``.

Sign-off
~~~~~~~~

The grade met 625 ps in its first run after the baseline (run 024, +9.7 ps in the flow) and kept it while the flow took over ``scan_en``'s hold from ECO 1 (runs 025 to 027). The whole sign-off of the grade passed on the working build with ``--record`` (run 028), which gave the grade its rows in ``runs/signoff.csv``. ``make signoff-1600`` then ran from a fresh clone of commit bc1fcb8 with an empty build folder and passed, with its views check, eight own checks and equivalence (run 032), and ``make release-1600`` passed with nothing open on the same build (run 033), with every figure equal to those of runs 030 and 031 on the same files before they landed. Release 1.2 is signed off at commit bc1fcb8. ``make ci`` passed with the grade's flow at bc1fcb8 (run 032).

==============================  ==========================  ==========================
figure                          1.41 GHz part (run 022)     1.6 GHz grade (run 033)
==============================  ==========================  ==========================
period at SS                    709 ps                      625 ps
setup at SS / TT / FF           +53.2 / +135.1 / +178.9 ps  +23.8 / +104.6 / +144.9 ps
hold at SS / TT / FF            +20.6 / +11.5 / +7.1 ps     +21.2 / +12.2 / +7.6 ps
shift setup at SS               +498.7 ps                   +1,787.3 ps
``scan_en`` settling at SS      1.60 ns                     0.40 ns (run 027)
worst port setup at SS          +51.7 ps (``out_ready``)    +27.5 ps (``out_ready``)
clock at the registers          18.2 ps skew, 282.0 ps      16.1 ps skew, 290.4 ps
clock slew at the registers     24.8 ps                     31.1 ps
static IR drop                  2.20% (15.4 mV)             2.44% (17.1 mV)
power at TT, workload           258.5 mW, an estimate       286.0 mW, an estimate
codeword rate                   2,109 cycles                2,109 cycles
last input to first output      2,113 cycles                2,113 cycles
cells, synthesized              99,321                      100,543
cells, routed                   110,728                     111,120
SLVT share                      10.81%                      15.84%
cell area                       17,209.5 um2                17,054.5 um2
wire length                     895,713 um                  840,901 um
==============================  ==========================  ==========================

The worst port setup comes from ``make timing-classes`` with sign-off's SPEF, that of run 022 for the 1.41 GHz part and that of run 028 for the grade, on the same layout as run 033. Run 032 gives the grade's own checks, line by line. Its views check found none of the abstract's 4,677 M7 shapes in the bands, as in run 027 on the same layout.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

Those of 1.1 and 1.0 below stand for both parts. Added for the grade:

- Hold at FF keeps the flow's 6 ps margin and no more: +7.6 ps in sign-off, with 4,249 endpoints within 15 ps in the flow (run 027).
- One grade run ended with four router markers at the pins of two slip-node flops (run 026, ``doc/design_review.rst``, G3); the flow had no mend for them beyond its second routing pass in release 1.2, and CI fails on any. Release 1.3 adds one.
- The timed capture with SDF delays was not run on the grade in release 1.2; it passed at SS and FF later (run 035).

Release 1.1
-----------

Release 1.1 is release 1.0's routed database with ECO 1, built and signed off from commit 94a4574. The ``shift`` mode now times ``scan_en`` like the other test pins, so the DSP's test controller may drive it from a register on the running shift clock. In 1.0 it had to change with the clock stopped. The RTL, the constraints and the flow scripts of 1.0 are unchanged.

What changed
~~~~~~~~~~~~

- Two delay cells (HB4xp67_ASAP7_75t_L) sit between the ``scan_en`` port and its two first loads, the root buffer of its tree and one scan flop. No other cell moved, and only the ``scan_en`` net and the two new nets were routed again (``eco/scan_en_delay.tcl``, run 020).
- ``constraints/shift.sdc`` no longer holds ``scan_en`` at 1 (``eco/shift_sdc.patch``, applied to a copy). The hand-off ``shift.sdc`` gives ``scan_en`` its numbers like the other inputs.
- The views add a Liberty model per corner for the ``shift`` mode (``gateway_ldpc_shift_{ss,tt,ff}.lib``), which carries the arcs of ``scan_en``. The ``func`` models are as before.
- A scan capture test compares every scan flop after capture with the RTL from the same state, through all nine clock gates (``make scan-capture``). It was also run with the routed delays at SS and FF, with no timing violation with the test pins at 0 and 1.6 ns (``make eco-capture-timed``, run 020). That target takes one corner a run (``CAPTURE_CORNER``, SS by default), in about 10 minutes.
- ``make signoff`` and ``make release`` judge release 1.1 with ``signoff/gateway_ldpc_eco.toml``, whose ``[frozen]`` table holds ports, pins, pin order, outline, clock tree, logic and placement to the routed 1.0 DEF. ``make signoff-1.0`` and ``make release-1.0`` still judge 1.0.

Views
~~~~~

The views of 1.1 are built in ``build/eco/views/`` by ``make eco-views``, with the same files as 1.0 plus the three shift-mode models, and ``make eco-views-check`` holds both modes' models to the ECO's layout at SS, TT and FF.

Sign-off
~~~~~~~~

``make signoff`` ran once from a fresh clone of commit 94a4574 with an empty build folder (run 021). It built every stage of 1.0 through routing, ECO 1, the GDS and the views from the ECO's database with their check, ran the whole sign-off in ``build/signoff_eco`` and then the own checks and equivalence on the ECO, in 84.5 minutes. ``make release`` then passed with nothing open on the same build, in ``build/signoff_eco_release`` (run 022). ``signoff/pending`` is empty.

============================  ======================  =================================
figure                        release 1.0 (run 019)   release 1.1 (run 022)
============================  ======================  =================================
setup at SS, ``func``         +53.2 ps                +53.2 ps
hold at FF, both modes        +7.1 ps                 +7.1 ps
hold from ``scan_en`` at FF   not timed               +32.0 ps
setup from ``scan_en`` at SS  not timed               +498.7 ps
clock at the registers        18.2 ps skew, 282.0 ps  18.2 ps skew, 282.0 ps
static IR drop                2.20% (15.4 mV)         2.20% (15.4 mV)
power at TT, workload         258.5 mW, an estimate   258.5 mW, an estimate
cells                         110,726 routed          110,728 routed
frozen figures                none                    2 added, 0 moved, 3 nets rerouted
============================  ======================  =================================

In run 022 sign-off's bench measured 2,109 cycles a codeword and 2,113 cycles from a codeword's last input beat to its first output beat, and its goals an outline of 263.52 x 131.76 um (34,721 um2) at 62.22% starting utilization, within 34,722 um2.

The build of run 021 has 99,321 synthesized cells, 107,518 placed, 110,726 routed in release 1.0 and 110,728 with the ECO. Its own checks gave these figures:

=================================  ==========================================================================
own check                          run 021
=================================  ==========================================================================
scan shift                         16 chains of 1,669 to 1,670 flops, all shifted
scan capture                       26,706 of 26,706 flops equal to the RTL, 9 of 9 clock gates open and closed
Vt mix                             10.81% SLVT
register fanout                    largest 32 sinks
clock tree at SS, before routing   16.1 ps skew, insertion 303.0 to 319.2 ps
layer latency                      39 cycles, in all 11 bench runs
M7 bands                           33.4% of the tracks open, no wire and no abstract shape in them
=================================  ==========================================================================

The M7 figures come from the layout check (``scripts/check_layout.py``) and from ``make eco-views-check``.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

Those of 1.0 below stand, except that ``scan_en`` is now timed. Added or changed in 1.1:

- Each change of ``scan_en`` must lie inside a clock period of 4.0 ns or more. Capture edges at the ``func`` period are timed only while ``scan_en`` stays at 0, so launch-off-shift patterns are not supported (``doc/design_review.rst``, E1).
- The timed capture ran two patterns at each edge of the shift budget, at SS and FF, with the kit's RVT cell models renamed to the thresholds in use. Their timing checks are the RVT cells', not those of the LVT and SLVT cells in the netlist, and the simulator relaxed 25,961 pairs of negative timing-check limits that cannot both hold. Sign-off's timing is the measure of the margins.
- The clock-tree check of the own checks reads the clock tree stage's database of 1.0, which the ECO leaves unchanged. The ``[frozen]`` check holds the routed tree to it.

Release 1.0
-----------

Release 1.0 is the Gateway-LDPC engine whose layout, views and sign-off come from commit 3d30c1f: one flat hard macro in ASAP7 that decodes the rate-0.8 quasi-cyclic code of 2,560 bits in exactly 12 layered iterations at 1.41 GHz, with 64 check-node lanes, 19 SRAM macros and a four-state slip node per column. It was signed off at that commit (runs 018 and 019), and ``make signoff-1.0`` still judges it.

Contents
~~~~~~~~

=====================  ==================================================================================
part                   where
=====================  ==================================================================================
specification          ``doc/specification.rst``, with the floorplan, clocking and size derivations
interface              ``doc/interface.rst``, the behaviour at the ports, fully enough to verify from
integration notes      ``doc/integration.rst``, for the DSP's top-level owner
plan review            ``doc/design_review.rst``, each finding with its fix and its test
reference model        ``model/``, bit-exact to the RTL, with the matrix and the vector generator
RTL                    ``rtl/``, frozen at commit 917d1bb, and the SRAM models in ``macros/``
testbenches            ``tb/``, the top-level bench and the core-level bench
constraints            ``constraints/func.sdc`` and ``constraints/shift.sdc``
flow                   ``flow/``, one script a stage, driven by the ``Makefile``, with ``tools/``
sign-off               ``signoff/``, the configuration and the locked limits
own checks             ``checks/`` and ``scripts/check_layout.py``, with their bad inputs in ``tests/cases/checks/``
run records            ``runs/``, the table of runs and a record of each run that decided something
=====================  ==================================================================================

Views
~~~~~

The views are built, not committed. ``make signoff-1.0`` builds them from the database that it signs off, and ``make views`` builds them alone:

=============  ===========================================================
view           file
=============  ===========================================================
GDS            ``build/views/gateway_ldpc.gds``
abstract LEF   ``build/views/gateway_ldpc.lef``
netlist        ``build/views/gateway_ldpc.v``
SPEF           ``build/views/gateway_ldpc_{ss,tt,ff}.spef``
Liberty        ``build/views/gateway_ldpc_{ss,tt,ff}.lib``
SDC            ``build/views/func.sdc``, ``build/views/shift.sdc``
=============  ===========================================================

Each Liberty and SPEF corner is written in a session of its own, from constraints without the clock port's driving cell. The SDC files give the port budgets as plain numbers resolved on the final database, so they need nothing of the project's installation. ``make views-check`` holds each Liberty model to the extracted layout, each SDC to the project's own constraints and the LEF to the M7 bands (run 016, and run 018 on the released layout).

Sign-off
~~~~~~~~

``make signoff`` ran once from a fresh clone of commit 3d30c1f with an empty build folder. It built every stage, the GDS and the views, passed ``make views-check`` (every model arc within 1.4 ps of the layout), the whole sign-off (SIGNOFF PASS, 29 checks), the seven own checks and equivalence, in 90.5 minutes (run 018). ``make release`` then ran the release bars on the same build and ended in SIGNOFF PASS with nothing open (run 019). ``signoff/pending`` is empty.

The testbench caught 29 of 30 mutants, every mutant of the control logic among them, and covered 100% of lines and branches, with five exclusions whose reasons the sign-off configuration gives (run 019). Release 1.0's RTL, constraints and flow scripts still give the same database, and ``make route`` still builds it.

==============================  ==========================================
figure                          run 019
==============================  ==========================================
setup at SS                     +53.2 ps
hold at FF, both modes          +7.1 ps
scan shift setup at SS          +2,051 ps
clock at the registers          18.2 ps skew, 24.8 ps slew, 282.0 ps latency
static IR drop                  2.20% (15.4 mV)
power at TT, workload           258.5 mW, an estimate
codeword rate                   2,109 cycles (limit 2,450)
last input to first output      2,113 cycles (limit 2,500)
cells                           110,726 routed, 10.81% SLVT
==============================  ==========================================

Changes since the first whole sign-off (run 014)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM clocks lead the registers by 60 ps at FF, and the scan chains are stitched again in clock-leaf order after the clock tree. Routing now needs 2,348 hold cells in place of 11,540, the routed engine has 110,726 cells in place of 120,213, and setup at SS rose from +27.0 to +53.2 ps (run 017).
- The hand-off SDC stands alone, and the timing models are checked against the layout (run 016).
- The SRAM models give unknown read data after an edge without a read, as the kit's views allow.
- The core-level assertions on layer latency and delay-line reuse run on all 11 bench runs.
- ``make signoff`` and ``make release`` build and judge the engine from a clean checkout.

Weaknesses and misses
~~~~~~~~~~~~~~~~~~~~~

- Equivalence covers only power-ups in which every register copy of placement holds its original's value. Five copies behind the slip clock gate keep a different value until the gate first opens (run 013).
- The mutant that holds a two-port wrapper's read register enabled survives. It is equivalent at the ports, because the lanes read a wrapper's data only in the cycle after its read, and no formal proof of that was run (``doc/design_review.rst``).
- The slip node loses 11.8% of codewords with transient slips of one to three columns at 15 dB and 20.6% at 17 dB, mostly through half turns, and it cannot recover a codeword in which most columns are slipped (runs M01 and M02). This is a limit of the method, not a fault of the model or the RTL.
- The core-level assertions run outside sign-off, so they catch no mutant there.
- The SRAMs have typical-only views. Their paths at SS and FF, the timing models where they rest on them, and the macro part of the power figure are estimates.
- The handed-over SDC numbers are resolved at SS. At TT and FF every delay moves by the change in clock latency, which the files name, and no file is written or checked at those corners.
- DRC judged 76 of the die's 378 windows in run 019, and the rest were not judged.
- Sign-off's rtl check is not a full proof. 10 of 84,149 compare points, in the packer's syndrome counter, rest on 20,000 random cycles. The project's ``make equiv`` proves the routed netlist through synthesis.
- ``scan_en`` is held constant in both modes, so the shift-to-capture handover is not timed, and ``scan_en`` must change only while the clock is stopped (``doc/design_review.rst``, C4). Release 1.1 removes this limit.
- The clock tree stage measures the mean register arrival before the SRAM taps, so its log overstates the SRAM lead by 9 to 14 ps (C2).
- The views have not been read by a top-level flow, and the delay of the scan-enable tree is not reported.
- The engine has 110,726 routed cells against the planned 80,000 (``doc/specification.rst``, Size). ``LANES`` is 64. Synthesis gave about 99,000 cells at 64 lanes (98,993 in run 004, 99,321 in run 018). At 32 lanes the lane array and the shifters would give back at most about 17,000 cells, which would still leave about 90,000 placed cells, and every codeword would take twice the cycles. The plan's size was corrected to the measured count, and no function was cut or padded.
