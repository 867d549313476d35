# Gateway-LDPC

Gateway-LDPC is a layered LDPC decoder engine for the 100G coherent access DSP, which places 96 of them after its demapper. It decodes a rate-0.8 quasi-cyclic code of 2,560 bits by offset min-sum in exactly 12 iterations, and it follows 90-degree phase slips of the 16QAM constellation with a four-state slip belief per column. The engine is one flat hard macro in ASAP7 at 1.41 GHz (709 ps), with 64 check-node lanes and 19 SRAM macros.

Five parts are released, all with the same function, cycle counts and ports. Release 1.1 is the 1.41 GHz part, release 1.0's routed database with ECO 1, which times `scan_en` through the handover between shift and capture. Release 1.2 is a 1.6 GHz grade (625 ps at SS), laid out anew from the same RTL. Release 1.3 is a low-power revision of the 1.41 GHz part, with clock gates on every SRAM port and on the register groups that idle. Release 1.4 is the low-power revision of the 1.6 GHz grade, release 1.3's clock-gated RTL laid out anew at 625 ps. These four share release 1.1's outline and pins. Release 1.5 is the compact derivative of release 1.3: the same engine in a 2:1 outline 11% smaller, with every pin on the same edge in the same order.

![Routed engine](doc/figures/layout.png)

The picture shows the routed engine of run 018 (release 1.0; the ECO's two cells beside the `scan_en` pin are too small to show): the two LLR macros on the west edge, the posterior and slip-belief macros along the north edge, and the delay-line and check-state macros along the south edge, each row in facing pairs around its pin channels.

## Targets and results

The engine is one level with no hardened blocks inside, so its flat timing is the level's own timing. The RTL is that of commit 917d1bb, at which it is frozen, in every part. Releases 1.3, 1.4 and 1.5 build a copy of it with the clock-gate patch (`low_power/`).

Each part was built from a fresh clone of the commit in its column with an empty build folder, and then judged by its release run on that build. Figures of sign-off come from the sign-off run, and figures of the flow and of the project's own checks from the build run. A cell that names a run of its own takes its figure from that run, on the same layout.

| target | limit | measured by | release 1.1, 1.41 GHz | release 1.2, 1.6 GHz grade | release 1.3, low-power revision | release 1.4, low-power grade | release 1.5, compact derivative |
|---|---|---|---|---|---|---|---|
| commit | | | 94a4574 | bc1fcb8 | 1917b4a | 6b17177 | 5e7b105 |
| build run | | | run 021, `make signoff` | run 032, `make signoff-1600` | run 038, `make signoff-low-power` | run 045, `make signoff-1600-low-power` | run 052, `make signoff-compact` |
| sign-off run | | | run 022, `make release` | run 033, `make release-1600` | run 038; the release run 039 gave the same | run 045; the release run 046 gave the same | run 052; the release run 054 gave the same |
| setup at SS, 0.63 V, 100 C | 709 ps (625 ps in 1.2 and 1.4), 25 ps uncertainty, 5% OCV | sign-off | +53.2 ps | +23.8 ps | +27.5 ps | +32.3 ps | +28.4 ps |
| hold at FF, both modes | 8 ps uncertainty | sign-off | +7.1 ps | +7.6 ps | +7.1 ps | +6.7 ps | +7.7 ps |
| scan shift at SS, `scan_en` included | 4.0 ns, test pins 0 to 1.6 ns outside | sign-off | +498.7 ps | +1,787.3 ps | +1,732.7 ps | +1,682.4 ps | +1,368.2 ps |
| port budgets outside, worst port (`out_ready` unless named) | 285 / 320 / 355 ps (252 / 283 / 313 ps in 1.2 and 1.4) | `make timing-classes` on sign-off's SPEF | +51.7 ps | +27.5 ps (run 028) | +45.5 ps (run 037) | +37.5 ps (run 044) | +66.3 ps, output data (run 050) |
| codeword rate, 64 lanes | 2,450 cycles | sign-off bench | 2,109 cycles | 2,109 cycles | 2,109 cycles | 2,109 cycles | 2,109 cycles |
| last input beat to first output beat | 2,500 cycles | sign-off bench | 2,113 cycles | 2,113 cycles | 2,113 cycles | 2,113 cycles | 2,113 cycles |
| layer latency, slip update included | 40 cycles | own checks, 11 bench runs | 39 cycles | 39 cycles | 39 cycles | 39 cycles | 39 cycles |
| lanes | 32 to 64 | status read-back | 64 | 64 | 64 | 64 | 64 |
| static IR drop | 3% per rail | sign-off | 2.20% (15.4 mV) | 2.44% (17.1 mV) | 2.02% (14.1 mV) | 2.25% (15.7 mV) | 1.84% (12.9 mV) |
| power at TT, workload, an estimate | at most 225 mW in 1.3 and 1.5, 235 mW in 1.4 | sign-off | 258.5 mW | 286.0 mW | 201.2 mW | 225.9 mW | 201.9 mW |
| outline | 2:1, at most 34,722 um2, 62% starting utilization (in 1.5 at most 31,250 um2, sized at 70%) | sign-off goals | 263.52 x 131.76 um (34,721 um2), 62.22% | the same | the same | the same | 248.40 x 124.20 um (30,851 um2), 69.95% |
| cells | about 80,000 planned | flow | 110,728 routed | 111,120 routed | 110,323 routed | 112,664 routed | 110,120 routed |
| SLVT share | at most 32% of cells | own checks | 10.81% | 15.84% | 8.44% | 16.91% | 10.52% |
| register fanout | at most 32 sinks | own checks | 32 | 32 | 32 | 31 | 32 |
| clock tree at SS, before routing | skew 30 ps, insertion 355 ps | own checks | 16.1 ps, 303.0 to 319.2 ps | 16.8 ps, 309.6 to 326.4 ps | 14.9 ps, 329.8 to 344.8 ps | 15.7 ps, 297.9 to 313.6 ps | 18.6 ps, 298.5 to 317.1 ps |
| scan | 16 chains | own checks | 1,669 to 1,670 flops a chain, all shifted and captured | 1,664 to 1,665 flops, the same | 1,665 to 1,666 flops, the same | 1,661 to 1,662 flops, the same | 1,665 to 1,666 flops, the same |
| M7 reservation | a third of the tracks | own checks, views check | 33.4%, no wire and no abstract shape in the bands | the same | the same | the same | 33.8% (41 bands), the same |

Power is sign-off's figure at TT on the routed netlist with the workload's activity. Most of it rests on the kit's typical-only SRAM views, so it is an estimate. The integration notes give it by part, for one engine and for 96 (Power, The low-power revision, The low-power revision of the grade, and The compact derivative), and the release notes give each part's other sign-off figures.

## Status

Releases 1.0 to 1.5 are signed off, each by a whole sign-off from a fresh clone and a release run on that build with nothing open: release 1.0 at commit 3d30c1f (runs 018 and 019), 1.1 at 94a4574 (runs 021 and 022), 1.2 at bc1fcb8 (runs 032 and 033), 1.3 at 1917b4a (runs 038 and 039), 1.4 at 6b17177 (runs 045 and 046) and 1.5 at 5e7b105 (runs 052 and 054). Commits after 5e7b105 change documents and run records only. `signoff/pending` is empty.

Closed are the specification, the interface and the plan review with a test for every finding, the bit-exact Python model, the RTL at full size with its testbench (29 of 30 mutants caught on the frozen RTL, every mutant of the control logic among them, and 100% of lines and branches covered), the flow from synthesis to GDS and the hand-off views, ECO 1, equivalence of every routed netlist with the RTL, and the project's own checks, each seen to fail on a bad input.

Open, with the details under each release's weaknesses and misses in the release notes:
- power-ups in which a register copy differs from its original are outside the equivalence proof (five copies behind the slip clock gate, and in releases 1.3 to 1.5 copies behind the new register gates)
- the size: 110,728 routed cells against the planned 80,000 (specification, Size)
- a mutant that no test at the ports can catch survives: a two-port wrapper's read register held enabled. In the low-power revisions `scan_en` inverted at a memory gate's test enable is caught only by the gate pulse bench, an extra bench, so the release bars, which count the design's own bench, still see it survive
- the slip node loses 12% to 21% of codewords with transient slips of one to three columns at 15 to 17 dB (run M02)
- each change of `scan_en` must lie inside a shift period of 4.0 ns, so launch-off-shift patterns are not supported
- sign-off's DRC deck judges 76 of the die's 378 windows, and the SRAMs have typical-only views, so paths through them and their power are estimates
- the grade's hold margin at FF is the flow's 6 ps, and release 1.3's clock latency at the registers is 308.6 ps at SS against release 1.1's 282.0 ps
- in release 1.4 the rtl check pairs ten register groups only over random runs (`[[retimed]]`, run 044), and global route ends with 4 edges over the adjusted capacity, which detailed routing clears
- release 1.5 moves the pins and changes the array's pitch, so the DSP's top cannot take it in release 1.1's place unchanged; its `scan_en` settles within 0.89 ns at SS against release 1.3's 0.41 ns, and its congestion map is the project's own estimate against the layers' tracks

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its packages. It checks the model and the generated files, runs the function checks of sign-off on release 1.1's RTL and on the low-power RTL, runs the lockstep, the gates-open bench and the gate pulse check of both low-power revisions, and builds release 1.0 with ECO 1, the 1.6 GHz grade, the two low-power revisions and the compact derivative at full size through detailed routing, side by side, with their early sign-off and layout checks. It then proves the routed netlists equal to the RTL and runs the project's own checks. It fails on a router violation or negative slack that `signoff/pending` doesn't list. At commit 279057c it took 23.2 minutes with `THREADS=8`, with a whole sign-off running beside it (run 053).

| command | what it does |
|---|---|---|
| `make signoff`, `make release` | release 1.1: every stage of release 1.0, ECO 1, the GDS and hand-off views with their check, the whole sign-off, the own checks and equivalence, then the release bars on that build |
| `make signoff-1.0`, `make release-1.0` | the same for release 1.0 alone |
| `make signoff-1600`, `make release-1600` | release 1.2, the 1.6 GHz grade, in `build/g1600` |
| `make signoff-low-power`, `make release-low-power` | release 1.3, the low-power revision, in `build/low_power` |
| `make signoff-1600-low-power`, `make release-1600-low-power` | release 1.4, the low-power revision of the grade, in `build/lp1600` |
| `make signoff-compact`, `make release-compact` | release 1.5, the compact derivative, in `build/compact` |
| `make synth` ... `make route` | synthesis and the layout stages through detailed routing, each from the previous checkpoint |
| `make eco` ... `make eco-equiv` | ECO 1 and each step after it, in `build/eco/` |
| `make route-1600` ... `make equiv-1600`, `make route-low-power` ... `make equiv-low-power`, `make route-1600-low-power` ... `make equiv-1600-low-power`, `make global-route-compact`, `make route-compact` ... `make equiv-compact` | the flow of the grade, a revision or the derivative, and each step after it |
| `make lockstep-low-power`, `make gates-open-low-power`, `make gate-pulse-low-power`, and the same with `-1600-low-power` and `-compact` | a revision against release 1.1 in every cycle, with its gates held open, and with every gate's pulses checked |
| `make gds views`, `make views-check` | the GDS and the hand-off views, and their check against the layout |
| `make own-checks`, `make equiv` | the project's own checks and equivalence on the latest layout |
| `make timing-classes` | endpoints below a slack by path class at SS, TT and FF |
| `make utilization`, `make congestion-map`, `make spans` | utilization at each stage, the global route's congestion by region with a picture, and the long routes |
| `make eco-capture-timed`, `make capture-timed-1600`, `make capture-timed-low-power`, `make capture-timed-1600-low-power`, `make capture-timed-compact` | the scan capture test with the routed delays |
| `python3 -m model` | decoding failures with and without slips, slip node on and off |
| `python3 -m model.vectors` | regenerates `tests/cases/` |

A stage is rebuilt when the content of its inputs changes. The build folder `build/` may be a link to a cache folder, and every result rebuilds from the committed files. The sign-off reads `build/`, so `make signoff`, `make signoff-1600`, `make signoff-low-power`, `make signoff-1600-low-power` and `make signoff-compact` run with the default `BUILD_DIR`.

The documents are in `doc/`: the specification with the floorplan, clocking and size derivations, the interface, the integration notes for the DSP's top-level owner, the release notes and the design review. `runs/` holds the table of runs and a record of each run that decided something, `eco/` and `low_power/` describe ECO 1 and the low-power revision, and `checks/` the project's own checks.

## Tools

The flow needs the team's synthesis, place-and-route, simulation and equivalence tools, whose names, versions and commands are in `tools/README.rst`, and the installed sign-off command `signoff` (configurations `signoff/gateway_ldpc_eco.toml` for release 1.1 and `signoff/gateway_ldpc.toml` for release 1.0, which share `signoff/gateway_ldpc.common.toml` and the locked limits `signoff/gateway_ldpc.limits.toml`, `signoff/gateway_ldpc_1600.toml` for the 1.6 GHz grade, with the common file and the locked `signoff/gateway_ldpc_1600.limits.toml`, `signoff/gateway_ldpc_low_power.toml` for the low-power revision, with the common file and the locked `signoff/gateway_ldpc_low_power.limits.toml`, `signoff/gateway_ldpc_1600_low_power.toml` for the low-power revision of the grade, with the common file and the locked `signoff/gateway_ldpc_1600_low_power.limits.toml`, and `signoff/gateway_ldpc_low_power_compact.toml` for the compact derivative, with the common file and the locked `signoff/gateway_ldpc_low_power_compact.limits.toml`). Open tools do the rest: OpenROAD for pictures, Verilator, KLayout, Python 3 with NumPy, and the ASAP7 kit of the flow's installation.
