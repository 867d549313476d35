# Gateway-LDPC

Gateway-LDPC is a layered LDPC decoder engine for the 100G coherent access DSP, which places 96 of them after its demapper. It decodes a rate-0.8 quasi-cyclic code of 2,560 bits by offset min-sum in exactly 12 iterations, and it follows 90-degree phase slips of the 16QAM constellation with a four-state slip belief per column. The engine is one flat hard macro in ASAP7 at 1.41 GHz (709 ps), with 64 check-node lanes and 19 SRAM macros.

![Routed engine](doc/figures/layout.png)

The picture shows the routed engine of run 012: the two LLR macros on the west edge, the posterior and slip-belief macros along the north edge, and the delay-line and check-state macros along the south edge, each row in facing pairs around its pin channels.

## Targets and results

The engine is one level with no hardened blocks inside, so its flat timing is the level's own timing. All layout figures come from run 012, which built commit 4ce5990 from an empty folder (`runs/012-rebuild-and-signoff.rst`). Later commits did not change the layout, and the landing test rebuilt it at the head with the same figures. Sign-off figures come from run 014, the whole `signoff run signoff/gateway_ldpc.toml` on that layout with the configuration of commit 0504568 (`runs/014-whole-signoff-pass.rst`), and bench figures from its bench check. The RTL is that of commit 917d1bb, at which it is frozen.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 709 ps, 25 ps uncertainty, 5% OCV | +27.0 ps worst slack | sign-off slack, run 014 |
| hold at FF | 8 ps uncertainty | +6.7 ps worst slack, both modes | sign-off slack, run 014 |
| scan shift at SS | 4.0 ns | +2,048 ps worst setup slack | sign-off slack, run 014 |
| codeword rate, 64 lanes | 2,450 cycles | 2,109 cycles | sign-off bench, run 014 |
| last input beat to first output beat | 2,500 cycles | 2,113 cycles | sign-off bench, run 014 |
| layer latency, slip update included | 40 cycles | 39 cycles | status read-back and core-level bench |
| lanes | 32 to 64 | 64 | status read-back |
| static IR drop | 3% per rail | 2.19% (15.3 mV) | sign-off ir, run 014 |
| power, workload activity at TT | none | 257.4 mW | sign-off power, run 014 |
| clock at the registers | sign-off's slew and skew limits | 19.7 ps skew, 25.3 ps slew, 266.4 ps latency | sign-off clocks, run 014 |
| outline | 2:1, 62% starting utilization | 263.52 x 131.76 um (34,721 um2), 62.22% | run 012; sign-off goal die_area_um2 at most 34,722, run 014 |
| cells | about 80,000 planned | 99,321 synthesized, 107,518 placed, 120,213 routed | run 012 |
| SLVT share | at most 32% of cells | 8.40% | `make vt-mix`, run 012 |
| register fanout | at most 32 sinks | 32 | `make register-fanout`, run 012 |
| clock tree at SS, before routing | skew 30 ps, insertion 355 ps | 16.3 ps, 287.6 to 303.9 ps | `make clock-tree`, run 012 |
| scan | 16 chains | 16 chains of 1,669 to 1,670 flops, all shifted | `make scan-shift`, run 012 |
| M7 reservation | a third of the tracks | 33.4%, no wire of the engine in the bands | `scripts/check_layout.py`, run 012 |

## Status

The design is signed off: run 014 ended in SIGNOFF PASS, with nothing on the pending list (`signoff/pending` is empty). The DRC deck of sign-off judges 76 of the die's 378 windows, and a second draw of 76 windows passed too, and the SRAMs have typical timing views only, so paths through them are estimates at SS and FF.

Closed:
- specification, interface and the plan review with its test for every finding (`doc/`)
- the bit-exact Python model, the matrix with its rank and cycle checks, and the generated ROMs and vectors (`model/`, `tests/cases/`)
- the RTL at full size, frozen at commit 917d1bb (`rtl/`, `macros/`), and the top-level testbench with its core-level bench (`tb/`)
- mutants (29 of 30 caught, and every mutant of the control logic) and coverage (100% of lines and branches, with five exclusions that carry their reasons)
- constraints for the `func` and `shift` modes, and the flow from synthesis through scan, placement, register copies, clock tree, routing, GDS and the hand-off views (`constraints/`, `flow/`)
- equivalence of the routed netlist with the RTL (`make equiv`), proved in two jobs through the synthesized netlist, for every power-up in which each register copy holds its original's value (`runs/013-equivalence-through-synthesis.rst`)
- the project's own checks (`make own-checks`): scan shift through all 16 chains, the four-state reset state, Vt mix, register fanout, clock tree, layer latency and the floorplan targets, each seen to fail on a bad input in `tests/cases/checks/`

Open:
- power-ups in which a register copy differs from its original are outside the equivalence proof. Five copies behind the slip clock gate keep such a value until the gate first opens.
- the size: 120,213 routed cells against the planned 80,000. `doc/specification.rst` (Size) gives the breakdown and why the engine stays at 64 lanes.
- the mutant that holds a two-port wrapper's read register enabled survives, because the macro models hold their read data (`doc/design_review.rst`).

`LANES` is 64. Synthesis gave about 99,000 cells at 64 lanes (98,993 in run 004, 99,321 in run 012). At 32 lanes the lane array and the shifters would give back at most about 17,000 cells, which would still leave about 90,000 placed cells, and every codeword would take twice the cycles. The plan's size was corrected to the measured count, and no function was cut or padded.

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its packages. It checks the model and the generated files, runs the function checks of sign-off (lock, design, bench, coverage, mutants), builds the layout at full size through detailed routing with the early sign-off and the layout checks, proves the routed netlist equal to the RTL, and runs the project's own checks. From a fresh clone with an empty HOME it took 16 minutes on this machine's 15 cores with `THREADS=8`.

| command | what it does |
|---|---|
| `make synth` ... `make route` | synthesis and the layout stages through detailed routing, each from the previous checkpoint |
| `make gds views` | GDS and the hand-off views (LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC) in `build/views/` |
| `make own-checks` | the project's own checks on the latest layout |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `signoff run signoff/gateway_ldpc.toml` | the whole sign-off, about 80 minutes with `-j 4` |
| `python3 -m model` | decoding failures with and without slips, slip node on and off |
| `python3 -m model.vectors` | regenerates `tests/cases/` |

A stage is rebuilt when the content of its inputs changes. The build folder `build/` may be a link to a cache folder, and every result rebuilds from the committed files.

## Tools

The flow needs the team's synthesis, place-and-route, simulation and equivalence tools, whose names, versions and commands are in `tools/README.rst`, and the installed sign-off command `signoff` (configuration `signoff/gateway_ldpc.toml` with the locked limits `signoff/gateway_ldpc.limits.toml`). Open tools do the rest: OpenROAD for pictures, Verilator, KLayout, Python 3 with NumPy, and the ASAP7 kit of the flow's installation.
