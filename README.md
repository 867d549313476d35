# Gateway-LDPC

Gateway-LDPC is a layered LDPC decoder engine for the 100G coherent access DSP, which places 96 of them after its demapper. It decodes a rate-0.8 quasi-cyclic code of 2,560 bits by offset min-sum in exactly 12 iterations, and it follows 90-degree phase slips of the 16QAM constellation with a four-state slip belief per column. The engine is one flat hard macro in ASAP7 at 1.41 GHz (709 ps), with 64 check-node lanes and 19 SRAM macros.

![Placed engine](doc/figures/placement.png)

The picture shows the placed engine of run 004: the LLR banks on the west edge, the posterior and slip-belief macros along the north edge, the delay-line and check-state macros along the south edge, and the reserved M7 bands as vertical stripes.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 709 ps, 25 ps setup uncertainty, 5% OCV | placed: +25.4 ps worst setup slack, ideal clock | run 005 |
| hold at FF | 8 ps uncertainty | -13.5 ps before the clock tree | run 005 |
| codeword rate, 64 lanes | 2,450 cycles | 2,109 cycles | bench workload run, commit 00e7985 |
| last input beat to first output beat | 2,500 cycles | 2,113 cycles | bench workload run, commit 00e7985 |
| layer latency, slip update included | 40 cycles | 39 cycles | bench workload run and core-level bench, commit 00e7985 |
| lanes | 32 to 64 | 64 | status read-back |
| outline | 2:1, 62% starting utilization | 263.52 x 131.76 um, 62.14% | run 005 |
| placed cells | about 80,000 planned | 106,718 | run 005 |
| SLVT share | at most 32% of cells | 8.24% | run 005 |
| register fanout | at most 32 sinks | 32 | run 005 |
| scan | 16 chains | 16 chains of 1,668 to 1,669 flops | run 005 |
| M7 reservation | a third of the tracks | 33.4% of the M7 tracks | run 005 |
| static IR drop | 3% per rail | not measured on a routed layout yet | |

Run 005 placed the RTL of commit 00e7985 (`runs/005-placement-of-committed-rtl.rst`); run 004 is the same flow on an earlier working tree. The bench figures come from `signoff run signoff/gateway_ldpc.toml --only lock,design,bench` on that commit.

## Status

The design is not signed off.

Closed:
- specification, interface and the plan review with its test for every finding (`doc/`)
- the bit-exact Python model, the matrix with its rank and cycle checks, and the generated ROMs and vectors (`model/`, `tests/cases/`)
- the RTL at full size, and the top-level testbench with eleven runs that pass on it (`rtl/`, `tb/`)
- constraints for the `func` and `shift` modes, synthesis, floorplan, power grid, scan insertion, placement and register copies, with placed setup slack inside the 5% window (`constraints/`, `flow/`)

- mutants (28 of 30 caught, 20 of 20 in control logic) and coverage (100% of lines and branches, with five exclusions that carry their reasons), from `signoff run --only lock,design,bench,coverage,mutants` at commit 09511fb
- the project's own checks (`make own-checks`): scan shift through all 16 chains, the four-state reset state, Vt mix, register fanout, clock tree, layer latency and the floorplan targets, each seen to fail on a bad input in `tests/cases/checks/`

Open:
- clock tree, routing, GDS, hand-off views, equivalence and the whole sign-off
- gate-level simulation of the sign-off command
- placed cells are 106,718 against the planned 80,000; the specification gives the breakdown and why the engine stays at 64 lanes

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its packages. It checks the model and the generated files, runs the function checks of sign-off, the flow through routing with the early sign-off, and the project's own checks.

| command | what it does |
|---|---|
| `make synth` ... `make place` | synthesis and the layout stages through placement, each from the previous checkpoint |
| `make report check` | placement reports and the floorplan and scan check |
| `make early` | `signoff run --early` on the placed DEF |
| `python3 -m model` | decoding failures with and without slips, slip node on and off |
| `python3 -m model.vectors` | regenerates `tests/cases/` |

The build folder `build/` may be a link to a cache folder; every result rebuilds from the committed files.

## Tools

The flow needs the team's synthesis, place-and-route, simulation and equivalence tools, whose names, versions and commands are in `tools/README.rst`, and the installed sign-off command `signoff` (configuration `signoff/gateway_ldpc.toml` with the locked limits `signoff/gateway_ldpc.limits.toml`). Open tools do the rest: OpenROAD for pictures, Verilator, KLayout, Python 3 with NumPy, and the ASAP7 kit of the flow's installation.
