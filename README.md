# Gateway-LDPC

Gateway-LDPC is a layered LDPC decoder engine for the 100G coherent access DSP, which places 96 of them after its demapper. It decodes a rate-0.8 quasi-cyclic code of 2,560 bits by offset min-sum in exactly 12 iterations, and it follows 90-degree phase slips of the 16QAM constellation with a four-state slip belief per column. The engine is one flat hard macro in ASAP7 at 1.41 GHz (709 ps), with 64 check-node lanes and 19 SRAM macros.

This is **Release 1.1**: release 1.0's routed database with ECO 1, which times `scan_en` through the handover between shift and capture, so that the test controller may change it with the clock running (`eco/README.rst`, `runs/020-eco-scan-enable-timing.rst`). Its layout, views and sign-off come from commit 94a4574 (run 021), and the release run on that build ended in SIGNOFF PASS with nothing open (run 022), so 1.1 is signed off.

Release 1.0 stays buildable: its RTL, constraints and flow scripts are unchanged, `make route` still builds its database, and `make signoff-1.0` and `make release-1.0` judge it with `signoff/gateway_ldpc.toml`. It was signed off from commit 3d30c1f (runs 018 and 019).

![Routed engine](doc/figures/layout.png)

The picture shows the routed engine of run 018 (release 1.0; the ECO's two cells beside the `scan_en` pin are too small to show): the two LLR macros on the west edge, the posterior and slip-belief macros along the north edge, and the delay-line and check-state macros along the south edge, each row in facing pairs around its pin channels.

## Targets and results

The engine is one level with no hardened blocks inside, so its flat timing is the level's own timing. Layout figures come from run 021, in which `make signoff` built commit 94a4574 from a fresh clone with an empty build folder (`runs/021-make-signoff-release-1-1.rst`). Sign-off figures come from run 022, the release run (`make release`, `signoff run signoff/gateway_ldpc_eco.toml --release`) on that same build (`runs/022-release-1-1.rst`), and bench figures from its bench check. The RTL is that of commit 917d1bb, at which it is frozen.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 709 ps, 25 ps uncertainty, 5% OCV | +53.2 ps worst slack | sign-off slack, run 022 |
| hold at FF | 8 ps uncertainty | +7.1 ps worst slack, both modes; +32.0 ps from `scan_en` | sign-off slack, run 022 |
| scan shift and capture at SS, `scan_en` included | 4.0 ns, test pins 0 to 1.6 ns outside | +498.7 ps worst setup slack, at a clock gate's test enable; `scan_en` settles 1.60 ns after the port | sign-off slack, run 022 |
| codeword rate, 64 lanes | 2,450 cycles | 2,109 cycles | sign-off bench, run 022 |
| last input beat to first output beat | 2,500 cycles | 2,113 cycles | sign-off bench, run 022 |
| layer latency, slip update included | 40 cycles | 39 cycles | `make layer-latency` on all 11 bench runs, run 021 |
| lanes | 32 to 64 | 64 | status read-back |
| static IR drop | 3% per rail | 2.20% (15.4 mV) | sign-off ir, run 022 |
| power, workload activity at TT | none | 258.5 mW, an estimate (below) | sign-off power, run 022 |
| clock at the registers | sign-off's slew and skew limits | 18.2 ps skew, 24.8 ps slew, 282.0 ps latency | sign-off clocks, run 022 |
| outline | 2:1, 62% starting utilization; die area at most 34,722 um2 | 263.52 x 131.76 um (34,721 um2), 62.22% | sign-off goals, run 022 |
| cells | about 80,000 planned | 99,321 synthesized, 107,518 placed, 110,726 routed in 1.0, 110,728 with the ECO | run 021 |
| SLVT share | at most 32% of cells | 10.81% | `make vt-mix`, run 021 |
| register fanout | at most 32 sinks | 32 | `make register-fanout`, run 021 |
| clock tree at SS, before routing | skew 30 ps, insertion 355 ps | 16.1 ps, 303.0 to 319.2 ps | `make clock-tree`, run 021 |
| scan | 16 chains | 16 chains of 1,669 to 1,670 flops, all shifted | `make scan-shift`, run 021 |
| scan capture | every flop, every clock gate | 26,706 of 26,706 flops equal to the RTL after capture, 9 of 9 gates open and closed; with SDF delays at SS and FF, no timing violation at 0 and 1.6 ns | `make scan-capture`, run 021; `make eco-capture-timed`, run 020 |
| ECO 1 | 2 cells added, 0 moved, 3 nets rerouted (goals) | 2, 0, 3; ports, pins, outline, clock tree, logic and placement frozen | sign-off frozen, run 022 |
| M7 reservation | a third of the tracks | 33.4%, no wire and no abstract shape of the engine in the bands | `scripts/check_layout.py`, `make eco-views-check`, run 021 |

Power is sign-off's figure at TT on the routed netlist with the workload's activity. Of 258.5 mW, 140.3 mW rest on the kit's typical-only SRAM views and 30.5 mW are the specification's addition of 1.5 mW per two-port and 2.5 mW per single-port macro, so the figure is an estimate. The standard cells take 87.7 mW. For the 96 engines of the DSP that is 24.8 W on the same basis. `doc/integration.rst` gives the breakdown.

## Status

Release 1.1 is signed off. `make signoff` from a fresh clone ended in SIGNOFF PASS on the ECO's configuration, with the project's own checks and equivalence passing on the ECO's netlist (run 021), and the release bars passed on the same build with nothing open (run 022). `signoff/pending` is empty. The DRC deck of sign-off judged 76 of the die's 378 windows, and the SRAMs have typical timing views only, so paths through them and their power are estimates.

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

Open:
- power-ups in which a register copy differs from its original are outside the equivalence proof. Five copies behind the slip clock gate keep such a value until the gate first opens.
- the size: 110,728 routed cells against the planned 80,000. `doc/specification.rst` (Size) gives the breakdown and why the engine stays at 64 lanes.
- the mutant that holds a two-port wrapper's read register enabled survives. It is equivalent at the ports, because the lanes read a wrapper's data only in the cycle after its read (`doc/design_review.rst`).
- the slip node loses 12% to 21% of codewords with transient slips of one to three columns at 15 to 17 dB (`runs/m02-transient-slips-by-snr.rst`).
- capture edges at the functional period are timed only while `scan_en` stays at 0, so each change of `scan_en` must lie inside a shift period of 4.0 ns (`doc/interface.rst`, `doc/design_review.rst`, E1).
- the handed-over SDC gives its numbers at SS, and names the latency by which they move at TT and FF (`doc/integration.rst`).

The release notes (`doc/release_notes.rst`) list what 1.0 and 1.1 contain, and `doc/integration.rst` is written for the DSP's top-level owner.

`LANES` is 64. Synthesis gave about 99,000 cells at 64 lanes (98,993 in run 004, 99,321 in run 018). At 32 lanes the lane array and the shifters would give back at most about 17,000 cells, which would still leave about 90,000 placed cells, and every codeword would take twice the cycles. The plan's size was corrected to the measured count, and no function was cut or padded.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its packages. It checks the model and the generated files, runs the function checks of sign-off (lock, design, bench, coverage, mutants), builds the layout at full size through detailed routing with the early sign-off and the layout checks, applies ECO 1 with the same checks on its output, proves both routed netlists equal to the RTL, and runs the project's own checks. From a fresh clone with an empty HOME it took 24.6 minutes at commit e5c9aa2 on this machine's 15 cores with `THREADS=8`, with a whole sign-off running beside it (14 minutes alone at b501ade, before the ECO).

| command | what it does |
|---|---|
| `make signoff` | release 1.1: every stage of 1.0 through routing, ECO 1, GDS and the hand-off views from the ECO's database with their check, the whole sign-off of `signoff/gateway_ldpc_eco.toml` in `build/signoff_eco`, the project's own checks and equivalence on the ECO; 84.5 minutes (run 021) from a clean checkout |
| `make release` | the release bars of the ECO's configuration on the same build, in `build/signoff_eco_release` |
| `make signoff-1.0`, `make release-1.0` | the same for release 1.0 alone, with `signoff/gateway_ldpc.toml` |
| `make eco` ... `make eco-equiv` | ECO 1 and each step after it, in `build/eco/` (`eco/README.rst`) |
| `make eco-capture-timed` | the capture test on the ECO with an SDF of its routed database at one corner (`CAPTURE_CORNER`, SS by default), about 10 minutes |
| `make synth` ... `make route` | synthesis and the layout stages through detailed routing, each from the previous checkpoint |
| `make gds views` | release 1.0's GDS and hand-off views (LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC) in `build/views/`; `make eco-gds eco-views` for 1.1, in `build/eco/views/`, with the shift-mode models |
| `make views-check` | the timing models against the extracted layout, the SDC against the project's constraints, the LEF against the M7 bands |
| `make own-checks` | the project's own checks on the latest layout |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `python3 -m model` | decoding failures with and without slips, slip node on and off |
| `python3 -m model.vectors` | regenerates `tests/cases/` |

A stage is rebuilt when the content of its inputs changes. The build folder `build/` may be a link to a cache folder, and every result rebuilds from the committed files. The sign-off reads `build/`, so `make signoff` runs with the default `BUILD_DIR`.

## Tools

The flow needs the team's synthesis, place-and-route, simulation and equivalence tools, whose names, versions and commands are in `tools/README.rst`, and the installed sign-off command `signoff` (configurations `signoff/gateway_ldpc_eco.toml` for release 1.1 and `signoff/gateway_ldpc.toml` for release 1.0, which share `signoff/gateway_ldpc.common.toml` and the locked limits `signoff/gateway_ldpc.limits.toml`). Open tools do the rest: OpenROAD for pictures, Verilator, KLayout, Python 3 with NumPy, and the ASAP7 kit of the flow's installation.
