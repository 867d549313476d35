# Gateway-LDPC

Gateway-LDPC is a layered LDPC decoder engine for the 100G coherent access DSP, which places 96 of them after its demapper. It decodes a rate-0.8 quasi-cyclic code of 2,560 bits by offset min-sum in exactly 12 iterations, and it follows 90-degree phase slips of the 16QAM constellation with a four-state slip belief per column. The engine is one flat hard macro in ASAP7 at 1.41 GHz (709 ps), with 64 check-node lanes and 19 SRAM macros.

Release 1.2 adds a **1.6 GHz grade** of the same engine (625 ps at SS): the same RTL, outline, pins, pin order, macro placement and M7 bands, laid out anew at the grade's period, so that the DSP can place either part at the same pitch and carry about 1.55 Gb/s of payload per engine instead of 1.37 (`doc/specification.rst`, Speed grade 1600). The grade is signed off: `make signoff-1600` from a fresh clone of commit bc1fcb8 with an empty build folder ended in SIGNOFF PASS on `signoff/gateway_ldpc_1600.toml` with its own checks and equivalence passing (run 032), and `make release-1600` on that build passed with nothing open (run 033). Release 1.2 is signed off.

The 1.41 GHz part is **Release 1.1**, unchanged: release 1.0's routed database with ECO 1, which times `scan_en` through the handover between shift and capture, so that the test controller may change it with the clock running (`eco/README.rst`, `runs/020-eco-scan-enable-timing.rst`). Its layout, views and sign-off come from commit 94a4574 (run 021), and the release run on that build ended in SIGNOFF PASS with nothing open (run 022), so 1.1 is signed off. With the grade's settings unset, every stage still gives release 1.0's and ECO 1's databases byte for byte.

Release 1.3 is the **low-power revision** of the 1.41 GHz part: the same function, cycle counts, ports, pins, outline, memories and timing targets, with clock gates on every SRAM port and on the register groups that idle, so that the workload takes 201.2 mW at TT in place of release 1.1's 258.5 mW, under the limit of 225 mW (`low_power/README.rst`, `doc/specification.rst`, Low-power revision). Its RTL is release 1.1's with `low_power/clock_gates.patch`, built in a copy, so `rtl/` stays that of the freeze.

Release 1.0 stays buildable: its RTL, constraints and flow scripts give the same database, `make route` still builds it, and `make signoff-1.0` and `make release-1.0` judge it with `signoff/gateway_ldpc.toml`. It was signed off from commit 3d30c1f (runs 018 and 019).

![Routed engine](doc/figures/layout.png)

The picture shows the routed engine of run 018 (release 1.0; the ECO's two cells beside the `scan_en` pin are too small to show): the two LLR macros on the west edge, the posterior and slip-belief macros along the north edge, and the delay-line and check-state macros along the south edge, each row in facing pairs around its pin channels.

![Routed 1.6 GHz grade](doc/figures/layout_1600.png)

The second picture is the 1.6 GHz grade of run 027, with the same macros in the same places.

![Routed low-power revision](doc/figures/layout_low_power.png)

The third picture is the low-power revision of run 037, which run 038 rebuilt, with the same macros in the same places and each memory clock gate beside its macro's clock pin.

## Targets and results

The engine is one level with no hardened blocks inside, so its flat timing is the level's own timing. The RTL is that of commit 917d1bb, at which it is frozen, in both parts.

For the 1.41 GHz part (release 1.1), layout figures come from run 021, in which `make signoff` built commit 94a4574 from a fresh clone with an empty build folder (`runs/021-make-signoff-release-1-1.rst`), and sign-off figures from run 022, the release run (`make release`) on that same build (`runs/022-release-1-1.rst`). For the 1.6 GHz grade, layout and own-check figures come from run 032, in which `make signoff-1600` built commit bc1fcb8 from a fresh clone with an empty build folder (`runs/032-make-signoff-1600-from-the-landed-commits.rst`), and sign-off figures from run 033, the release run (`make release-1600`) on that same build (`runs/033-release-1-2-from-the-landed-commits.rst`). They equal those of runs 027, 028, 030 and 031, which ran on the same files before they landed. For the low-power revision, layout, own-check and sign-off figures come from run 038, in which `make signoff-low-power` built commit 1917b4a from a fresh clone with an empty build folder and signed it off (`runs/038-make-signoff-low-power.rst`), and the release run (`make release-low-power`) on that same build gave the same (`runs/039-release-1-3.rst`, which compares the revision with release 1.1 figure by figure). They equal those of run 037 on the same layout.

| target | limit | 1.41 GHz part, release 1.1 | source | 1.6 GHz grade | source | low-power revision, release 1.3 | source |
|---|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 709 ps or 625 ps, 25 ps uncertainty, 5% OCV | +53.2 ps worst slack | sign-off slack, run 022 | +23.8 ps worst slack | sign-off slack, run 033 | +27.5 ps worst slack | sign-off slack, run 038 |
| hold at FF | 8 ps uncertainty | +7.1 ps worst slack, both modes; +32.0 ps from `scan_en` | sign-off slack, run 022 | +7.6 ps worst slack, both modes, `scan_en` included | sign-off slack, run 033 | +7.1 ps worst slack, both modes, `scan_en` included | sign-off slack, run 038 |
| scan shift and capture at SS, `scan_en` included | 4.0 ns, test pins 0 to 1.6 ns outside | +498.7 ps worst setup slack, at a clock gate's test enable; `scan_en` settles 1.60 ns after the port | sign-off slack, run 022 | +1,787.3 ps worst setup slack; `scan_en` settles 0.40 ns after the port | sign-off slack, run 033; the flow's timer, run 027 | +1,732.7 ps worst setup slack; `scan_en` settles 0.41 ns after the port | sign-off slack, run 038; `make capture-timed-low-power`, run 040 |
| port budgets outside | the specification's, scaled in the grade | 285 / 320 / 355 ps; worst port slack +51.7 ps (`out_ready`) | `make timing-classes`, sign-off's SPEF of run 022 | 252 / 283 / 313 ps; worst port slack +27.5 ps (`out_ready`) | `make timing-classes`, sign-off's SPEF of run 028 (the same layout) | 285 / 320 / 355 ps; worst port slack +45.5 ps (`out_ready`) | `make timing-classes`, sign-off's SPEF of run 037 (the same layout) |
| codeword rate, 64 lanes | 2,450 cycles | 2,109 cycles | sign-off bench, run 022 | 2,109 cycles | sign-off bench, run 033 | 2,109 cycles | sign-off bench, run 038 |
| last input beat to first output beat | 2,500 cycles | 2,113 cycles | sign-off bench, run 022 | 2,113 cycles | sign-off bench, run 033 | 2,113 cycles | sign-off bench, run 038 |
| layer latency, slip update included | 40 cycles | 39 cycles | `make layer-latency` on all 11 bench runs, run 021 | 39 cycles, the bench at 625 ps | `make own-checks-1600`, run 032 | 39 cycles | `make own-checks-low-power`, run 038 |
| lanes | 32 to 64 | 64 | status read-back | 64 | status read-back | 64 | status read-back |
| static IR drop | 3% per rail | 2.20% (15.4 mV) | sign-off ir, run 022 | 2.44% (17.1 mV) | sign-off ir, run 033 | 2.02% (14.1 mV) | sign-off ir, run 038 |
| power, workload activity at TT | none; at most 225 mW in release 1.3 | 258.5 mW, an estimate (below) | sign-off power, run 022 | 286.0 mW, an estimate | sign-off power, run 033 | 201.2 mW, an estimate (below) | sign-off power, run 038 |
| clock at the registers | sign-off's slew and skew limits | 18.2 ps skew, 24.8 ps slew, 282.0 ps latency | sign-off clocks, run 022 | 16.1 ps skew, 31.1 ps slew, 290.4 ps latency | sign-off clocks, run 033 | 25.6 ps skew, 29.3 ps slew, 308.6 ps latency | sign-off clocks, run 038 |
| outline | 2:1, 62% starting utilization; die area at most 34,722 um2 | 263.52 x 131.76 um (34,721 um2), 62.22% | sign-off goals, run 022 | the same; ports, pins, pin order and outline equal to release 1.1's | sign-off goals and frozen, run 033 | the same; ports, pins, pin order and outline equal to release 1.1's | sign-off goals and frozen, run 038 |
| cells | about 80,000 planned | 99,321 synthesized, 107,518 placed, 110,726 routed in 1.0, 110,728 with the ECO | run 021 | 100,543 synthesized, 111,120 routed | run 032 | 98,665 synthesized, 110,323 routed | run 038 |
| cell area, wire length | none | 17,209.5 um2, 895,713 um | sign-off, run 022 | 17,054.5 um2, 840,901 um | sign-off, run 033 | 16,945.1 um2, 898,634 um | sign-off, run 038 |
| SLVT share | at most 32% of cells | 10.81% | `make vt-mix`, run 021 | 15.84% | `make own-checks-1600`, run 032 | 8.44% | `make own-checks-low-power`, run 038 |
| register fanout | at most 32 sinks | 32 | `make register-fanout`, run 021 | 32 | `make own-checks-1600`, run 032 | 32 | `make own-checks-low-power`, run 038 |
| clock tree at SS, before routing | skew 30 ps, insertion 355 ps | 16.1 ps, 303.0 to 319.2 ps | `make clock-tree`, run 021 | 16.8 ps, 309.6 to 326.4 ps | `make own-checks-1600`, run 032 | 14.9 ps, 329.8 to 344.8 ps | `make own-checks-low-power`, run 038 |
| scan | 16 chains | 16 chains of 1,669 to 1,670 flops, all shifted | `make scan-shift`, run 021 | 16 chains of 1,664 to 1,665 flops, all shifted | `make own-checks-1600`, run 032 | 16 chains of 1,665 to 1,666 flops, all shifted | `make own-checks-low-power`, run 038 |
| scan capture | every flop, every clock gate | 26,706 of 26,706 flops equal to the RTL after capture, 9 of 9 gates open and closed; with SDF delays at SS and FF, no timing violation at 0 and 1.6 ns | `make scan-capture`, run 021; `make eco-capture-timed`, run 020 | 26,637 of 26,637 flops, 9 of 9 gates; with SDF delays at SS and FF, no timing violation at 0 and 1.6 ns | `make own-checks-1600`, run 032; `make capture-timed-1600`, run 035 | 26,642 of 26,642 flops, 52 of 52 gates open and closed, 36 of 36 macro clock pins as in the RTL; with SDF delays at SS and FF, no timing violation at 0 and 1.6 ns | `make own-checks-low-power`, run 038; `make capture-timed-low-power`, run 040 |
| ECO 1 | 2 cells added, 0 moved, 3 nets rerouted (goals) | 2, 0, 3; ports, pins, outline, clock tree, logic and placement frozen | sign-off frozen, run 022 | no ECO: the flow repairs `scan_en` itself | runs 025 and 027 | no ECO: the flow repairs `scan_en` itself | run 037 |
| M7 reservation | a third of the tracks | 33.4%, no wire and no abstract shape of the engine in the bands | `scripts/check_layout.py`, `make eco-views-check`, run 021 | no wire and none of 4,677 abstract M7 shapes in the bands | `make views-check-1600`, `make own-checks-1600`, run 032 | no wire and none of 4,836 abstract M7 shapes in the bands | `make views-check-low-power`, `make own-checks-low-power`, run 038 |

Power is sign-off's figure at TT on the routed netlist with the workload's activity. Of 258.5 mW, 140.3 mW rest on the kit's typical-only SRAM views and 30.5 mW are the specification's addition of 1.5 mW per two-port and 2.5 mW per single-port macro, so the figure is an estimate. The standard cells take 87.7 mW. For the 96 engines of the DSP that is 24.8 W on the same basis. The grade's 286.0 mW (27.5 W for 96 engines) rest on the same models, with the workload at 625 ps; 18.7 mW of the 27.5 mW more are the SRAMs'. The low-power revision's 201.2 mW (19.3 W for 96 engines) rest on the same models: its SRAM macros take 106.2 mW in place of 140.3 mW, its registers 39.7 mW in place of 53.5 mW and its clock tree 14.2 mW in place of 19.8 mW. `doc/integration.rst` gives the breakdown.

## Status

Release 1.1 (the 1.41 GHz part) is signed off. `make signoff` from a fresh clone ended in SIGNOFF PASS on the ECO's configuration, with the project's own checks and equivalence passing on the ECO's netlist (run 021), and the release bars passed on the same build with nothing open (run 022). `signoff/pending` is empty.

The 1.6 GHz grade (release 1.2) is signed off. It met 625 ps in its first run after the baseline (run 024, +9.7 ps in the flow) and kept it while the flow took over `scan_en`'s hold from ECO 1 (runs 025 to 027). `make signoff-1600` from a fresh clone of bc1fcb8 ended in SIGNOFF PASS with its views check, eight own checks and equivalence passing (run 032), and the release bars passed on that build with nothing open (run 033). `make ci` passed with the grade's flow at bc1fcb8 (run 032). The DRC deck of sign-off judged 76 of the die's 378 windows, and the SRAMs have typical timing views only, so paths through them and their power are estimates.

The low-power revision (release 1.3) meets its power limit with 23.8 mW in hand: 201.2 mW at TT against 225 mW. `make signoff-low-power` from a fresh clone of 1917b4a with an empty build folder ended in SIGNOFF PASS on `signoff/gateway_ldpc_low_power.toml` with its views check, eight own checks, the lockstep against release 1.1, the bench with the gates held open and equivalence passing (run 038), and `make release-low-power` on that build passed with nothing open (run 039). `make ci` passed at 1917b4a with the revision's flow beside the other two (run 040). Release 1.3 is signed off at commit 1917b4a.

Closed:
- specification, interface and the plan review with its test for every finding (`doc/`)
- the bit-exact Python model, the matrix with its rank and cycle checks, and the generated ROMs and vectors (`model/`, `tests/cases/`)
- the RTL at full size, frozen at commit 917d1bb (`rtl/`), the SRAM models (`macros/`), and the top-level testbench with its core-level bench, whose layer-latency and delay-line assertions run on every bench run (`tb/`)
- mutants (29 of 30 caught, and every mutant of the control logic) and coverage (100% of lines and branches, with five exclusions that carry their reasons)
- constraints for the `func` and `shift` modes, and the flow from synthesis through scan, placement, register copies, clock tree, routing, GDS and the hand-off views (`constraints/`, `flow/`)
- hold repair at its cause: the SRAM clocks lead the registers and the scan chains follow the clock tree's leaves, so routing needs 2,348 hold cells in place of 11,540 (`runs/017-hold-repair-at-its-cause.rst`)
- hand-off views from the signed-off database, with SDC that stands alone and timing models of both modes held to the layout (`make eco-views-check`, `runs/016-timing-models-against-layout.rst`, `runs/020-eco-scan-enable-timing.rst`)
- ECO 1 on the routed 1.0 database: `scan_en` timed in the `shift` mode, two delay cells on its trunk, a `[frozen]` sign-off configuration with its own goals, and a scan capture test against the RTL, also run with the routed delays at SS and FF (`eco/`, `runs/020-eco-scan-enable-timing.rst`)
- equivalence of the routed netlist with the RTL (`make equiv`), proved in two jobs through the synthesized netlist, for every power-up in which each register copy holds its original's value (`runs/013-equivalence-through-synthesis.rst`)
- the project's own checks (`make eco-own-checks`): scan shift through all 16 chains, scan capture, the four-state reset state, Vt mix, register fanout, clock tree, layer latency and the floorplan targets, each seen to fail on a bad input in `tests/cases/checks/`
- release 1.3, the low-power revision, signed off at 1917b4a (runs 038 and 039): release 1.1's power by part and the plan (`runs/034-low-power-baseline.rst`), the plan of the 43 clock gates reviewed before its RTL with its two findings fixed (`doc/design_review.rst`, L1 and L2), the RTL as a patch on a copy (`low_power/`), the memory gates in place of the SRAM clock buffers so that the SRAM clock lead holds (run 036), its sign-off with `--record` (run 037), `make signoff-low-power` from a fresh clone (run 038), its release run (run 039), the timed capture at SS and FF and CI with three flows (run 040)
- the cause of the global-route overflow of every run (the flow's margins on M6 over the south macro pairs and on M2 south of the rows), mended in the revision alone, and a scripted mend of router markers at cell pins (run 034, review G3)
- the 1.6 GHz grade's capture test with routed delays at SS and FF (run 035)
- release 1.2, the 1.6 GHz grade's implementation at 625 ps: the timing classes of release 1.1 at the grade's period and the plan for each (`runs/023-grade-1600-baseline.rst`), the constraints with the period and budgets as variables that the grade's configuration sets, synthesis at the grade's period and high effort, the `shift` mode in the repair sessions and a buffer on the `scan_en` port, so that the layout gives `scan_en` its hold margin with no ECO, and 10 ps of setup margin before detailed routing (`grades/`, runs 024 to 027); its views, views check, own checks, equivalence and whole sign-off from a fresh clone, and its release run (runs 032 and 033)

Open:
- power-ups in which a register copy differs from its original are outside the equivalence proof. Five copies behind the slip clock gate keep such a value until the gate first opens, and in release 1.3 copies behind the new register gates do the same.
- the size: 110,728 routed cells against the planned 80,000. `doc/specification.rst` (Size) gives the breakdown and why the engine stays at 64 lanes.
- the mutant that holds a two-port wrapper's read register enabled survives. It is equivalent at the ports, because the lanes read a wrapper's data only in the cycle after its read (`doc/design_review.rst`).
- the slip node loses 12% to 21% of codewords with transient slips of one to three columns at 15 to 17 dB (`runs/m02-transient-slips-by-snr.rst`).
- capture edges at the functional period are timed only while `scan_en` stays at 0, so each change of `scan_en` must lie inside a shift period of 4.0 ns (`doc/interface.rst`, `doc/design_review.rst`, E1).
- the handed-over SDC gives its numbers at SS, and names the latency by which they move at TT and FF (`doc/integration.rst`).
- the grade's hold margin is the flow's 6 ps: +7.6 ps at FF in sign-off, with 4,249 endpoints within 15 ps in the flow (run 027).
- router markers at the pins of two slip-node flops stopped one grade run (run 026). The flow now mends that class after its second routing pass (`flow/route_mend.tcl`), tried on a trial route of the grade with four markers, and no signed-off layout has entered the step (run 034, `doc/design_review.rst`, G3).
- release 1.3's clock latency at the registers is 308.6 ps at SS against release 1.1's 282.0 ps, because the tree balances the free tree against the new register gates. It meets the insertion target (329.8 to 344.8 ps against 355 ps before routing), and the top balances against the revision's views.
- two mutants of release 1.3 survive that no test at the ports can catch: `scan_en` inverted at one memory gate's test enable, which only holds that gate open, and a wrapper's read register held enabled, as in release 1.1 (run 037).
- the lockstep against release 1.1 starts from unknown register values, so it would not show a power-up hazard of a gated register; the reset of the syndrome's flags through the read-out gate rests on the review (`doc/design_review.rst`) and the reset-state check.
- release 1.3's global route still ends with 3 edges over the adjusted capacity, all with free tracks, which detailed routing clears (run 034); the released parts keep their 16.

The release notes (`doc/release_notes.rst`) list what 1.0, 1.1, 1.2 and 1.3 contain, and `doc/integration.rst` is written for the DSP's top-level owner.

`LANES` is 64. Synthesis gave about 99,000 cells at 64 lanes (98,993 in run 004, 99,321 in run 018). At 32 lanes the lane array and the shifters would give back at most about 17,000 cells, which would still leave about 90,000 placed cells, and every codeword would take twice the cycles. The plan's size was corrected to the measured count, and no function was cut or padded.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its packages. It checks the model and the generated files, runs the function checks of sign-off (lock, design, bench, coverage, mutants) on release 1.1's RTL and on the low-power revision's, runs the revision's lockstep against release 1.1 and its bench with the gates held open, builds the 1.41 GHz layout at full size through detailed routing with the early sign-off and the layout checks, applies ECO 1 with the same checks on its output, and beside it builds the 1.6 GHz grade and the low-power revision through detailed routing with their early sign-off and layout checks (the `shift` mode's slack included); it proves the four routed netlists equal to the RTL and runs the project's own checks. It fails on a router violation or negative slack that `signoff/pending` doesn't list. From a fresh clone with an empty HOME it took 20.8 minutes at commit 1917b4a on this machine's 15 cores with `THREADS=8`, with a whole sign-off running beside it (run 040).

| command | what it does |
|---|---|
| `make signoff` | release 1.1: every stage of 1.0 through routing, ECO 1, GDS and the hand-off views from the ECO's database with their check, the whole sign-off of `signoff/gateway_ldpc_eco.toml` in `build/signoff_eco`, the project's own checks and equivalence on the ECO; 84.5 minutes (run 021) from a clean checkout |
| `make release` | the release bars of the ECO's configuration on the same build, in `build/signoff_eco_release` |
| `make signoff-1.0`, `make release-1.0` | the same for release 1.0 alone, with `signoff/gateway_ldpc.toml` |
| `make signoff-1600` | the 1.6 GHz grade: release 1.1's database first (for the grade's `[frozen]` table), then the grade from synthesis through routing in `build/g1600`, its GDS, views and their check, the whole sign-off of `signoff/gateway_ldpc_1600.toml` in `build/signoff_1600`, its own checks and equivalence |
| `make release-1600` | the release bars of the grade's configuration on that build, in `build/signoff_1600_release` |
| `make route-1600`, `make gds-1600` ... `make equiv-1600` | the grade's flow and each step after it (`grades/grades.mk`) |
| `make timing-classes` | endpoints below a slack (`CLASSES_BELOW`, 0 by default) by path class at SS, TT and FF, with the slack through each port group, on `CLASSES_DB` (the final database) with the SPEF files `SS.spef`, `TT.spef` and `FF.spef` of `CLASSES_SPEF_DIR` (else extracted) under `CLASSES_SDC` (`constraints/func.sdc`), into `CLASSES_OUT`; in a variant's copy for the variant |
| `make capture-timed-1600` | the capture test on the grade with an SDF of its routed database at SS and at FF, on the views of `make signoff-1600` or `make views-1600` |
| `make signoff-low-power`, `make release-low-power` | release 1.3, the low-power revision: release 1.1's database first (for the `[frozen]` table), then the revision from synthesis through routing in `build/low_power` from a copy with release 1.1's patches and the revision's RTL patches (`low_power/`), its GDS, views and their check, the whole sign-off of `signoff/gateway_ldpc_low_power.toml`, own checks and equivalence; then the release bars on that build |
| `make route-low-power` ... `make equiv-low-power`, `make capture-timed-low-power` | the revision's flow and each step after it (`grades/grades.mk`) |
| `make eco` ... `make eco-equiv` | ECO 1 and each step after it, in `build/eco/` (`eco/README.rst`) |
| `make eco-capture-timed` | the capture test on the ECO with an SDF of its routed database at one corner (`CAPTURE_CORNER`, SS by default), about 10 minutes |
| `make synth` ... `make route` | synthesis and the layout stages through detailed routing, each from the previous checkpoint |
| `make gds views` | release 1.0's GDS and hand-off views (LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC) in `build/views/`; `make eco-gds eco-views` for 1.1, in `build/eco/views/`, with the shift-mode models |
| `make views-check` | the timing models against the extracted layout, the SDC against the project's constraints, the LEF against the M7 bands |
| `make own-checks` | the project's own checks on the latest layout |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `python3 -m model` | decoding failures with and without slips, slip node on and off |
| `python3 -m model.vectors` | regenerates `tests/cases/` |

A stage is rebuilt when the content of its inputs changes. The build folder `build/` may be a link to a cache folder, and every result rebuilds from the committed files. The sign-off reads `build/`, so `make signoff`, `make signoff-1600` and `make signoff-low-power` run with the default `BUILD_DIR`.

## Tools

The flow needs the team's synthesis, place-and-route, simulation and equivalence tools, whose names, versions and commands are in `tools/README.rst`, and the installed sign-off command `signoff` (configurations `signoff/gateway_ldpc_eco.toml` for release 1.1 and `signoff/gateway_ldpc.toml` for release 1.0, which share `signoff/gateway_ldpc.common.toml` and the locked limits `signoff/gateway_ldpc.limits.toml`, `signoff/gateway_ldpc_1600.toml` for the 1.6 GHz grade, with the common file and the locked `signoff/gateway_ldpc_1600.limits.toml`, and `signoff/gateway_ldpc_low_power.toml` for the low-power revision, with the common file and the locked `signoff/gateway_ldpc_low_power.limits.toml`). Open tools do the rest: OpenROAD for pictures, Verilator, KLayout, Python 3 with NumPy, and the ASAP7 kit of the flow's installation.
