# Gateway-LDPC

Gateway-LDPC is a layered LDPC decoder engine for the 100G coherent access DSP, which places 96 of them after its demapper. It decodes a rate-0.8 quasi-cyclic code of 2,560 bits by offset min-sum in exactly 12 iterations, and it follows 90-degree phase slips of the 16QAM constellation with a four-state slip belief per column. The engine is one flat hard macro in ASAP7 at 1.41 GHz (709 ps), with 64 check-node lanes and 19 SRAM macros.

Five parts are released, all with the same function, cycle counts and ports. Release 3.1 is the 1.41 GHz part, a routed database with ECO 1, which times `scan_en` through the handover between shift and capture. Release 3.2 is a 1.6 GHz grade (625 ps at SS). Release 3.3 is a low-power revision of the 1.41 GHz part, with clock gates on every SRAM port and on the register groups that idle, and release 3.4 the same revision of the grade. These four share one outline and pin map. Release 3.5 is the compact derivative of release 3.3: the same engine in a 2:1 outline 11% smaller, with every pin on the same edge in the same order. Releases 3.1 to 3.5 replace releases 2.1 to 2.5 one for one, with the same outlines, pins and views. They are new layouts of RTL whose code has new shifts, so that no half turn of a column reads as a slip of another under a different message (run M04). The far-end encoder must use release 3's matrix, which `python3 -m model.matrix` prints. The release notes keep the history.

![Routed engine](doc/figures/layout.png)

The picture shows the routed engine of release 3.1 (run 067's build at commit e54c515, before ECO 1, whose two cells beside the `scan_en` pin are too small to show): the two LLR macros on the west edge, the posterior and slip-belief macros along the north edge, and the delay-line and check-state macros along the south edge, each row in facing pairs around its pin channels.

## Targets and results

The engine is one level with no hardened blocks inside, so its flat timing is the level's own timing. Every part carries the RTL of commit e54c515, whose slip node is that of commit 0e1eed2 and whose ROMs carry the matrix of run M04, and releases 3.3, 3.4 and 3.5 build a copy of it with the clock-gate patch (`low_power/`).

Each part was built on the working build from the commit in its column and judged by a whole sign-off with `--record` on that build, which gave it its rows in `runs/signoff.csv`. The own checks ran on the same builds, and CI rebuilt the layouts from a fresh clone byte for byte (run 073).

| target | limit | measured by | release 3.1, 1.41 GHz | release 3.2, 1.6 GHz grade | release 3.3, low-power revision | release 3.4, low-power grade | release 3.5, compact derivative |
|---|---|---|---|---|---|---|---|
| commit |  |  | e54c515 | 9a1bd4c | e54c515 | e54c515 | e54c515 |
| build run |  |  | run 067 | run 067 | run 067 | run 067 | run 067 |
| sign-off run |  |  | run 071, whole sign-off with `--record` | run 070, whole sign-off with `--record` | run 068, whole sign-off with `--record` | run 069, whole sign-off with `--record` | run 072, whole sign-off with `--record` |
| setup at SS, 0.63 V, 100 C | 709 ps (625 ps in 3.2 and 3.4), 25 ps uncertainty, 5% OCV | sign-off | +35.6 ps | +23.3 ps | +15.8 ps | +26.0 ps | +27.0 ps |
| hold at FF, both modes | 8 ps uncertainty | sign-off | +6.7 ps | +7.1 ps | +6.8 ps | +7.2 ps | +7.5 ps |
| scan shift at SS, `scan_en` included | 4.0 ns, test pins 0 to 1.6 ns outside | sign-off | +501.9 ps | +1,763.1 ps | +1,748.2 ps | +1,761.5 ps | +1,753.0 ps |
| port budgets outside | 285 / 320 / 355 ps (252 / 283 / 313 ps in 3.2 and 3.4) | sign-off, every port timed with its budget | within the setup and hold above | within the setup and hold above | within the setup and hold above | within the setup and hold above | within the setup and hold above |
| codeword rate, 64 lanes | 2,450 cycles | sign-off bench | 2,109 cycles | 2,109 cycles | 2,109 cycles | 2,109 cycles | 2,109 cycles |
| last input beat to first output beat | 2,500 cycles | sign-off bench | 2,113 cycles | 2,113 cycles | 2,113 cycles | 2,113 cycles | 2,113 cycles |
| layer latency, slip update included | 40 cycles | own checks, 12 bench runs | 39 cycles | 39 cycles | 39 cycles | 39 cycles | 39 cycles |
| lanes | 32 to 64 | status read-back | 64 | 64 | 64 | 64 | 64 |
| static IR drop | 3% per rail | sign-off | 2.20% (15.4 mV) | 2.44% (17.1 mV) | 2.02% (14.1 mV) | 2.25% (15.8 mV) | 1.84% (12.9 mV) |
| power at TT, workload, an estimate | at most 225 mW in 3.3 and 3.5, 235 mW in 3.4 | sign-off | 258.6 mW | 291.4 mW | 203.0 mW | 227.1 mW | 200.9 mW |
| outline | 2:1, at most 34,722 um2, 62% starting utilization (in 3.5 at most 31,250 um2, sized at 70%) | sign-off goals | 263.52 x 131.76 um (34,721 um2), 62.24% | 263.52 x 131.76 um (34,721 um2), 62.11% | 263.52 x 131.76 um (34,721 um2), 62.17% | 263.52 x 131.76 um (34,721 um2), 62.16% | 248.40 x 124.20 um (30,851 um2), 70.07% |
| cells | about 80,000 planned | sign-off | 110,978 routed | 110,891 routed | 111,370 routed | 111,893 routed | 110,641 routed |
| SLVT share | at most 32% of cells | own checks | 8.87% | 17.38% | 7.89% | 15.61% | 7.73% |
| register fanout | at most 32 sinks | own checks | 32 | 31 | 32 | 32 | 32 |
| clock tree at SS, before routing | skew 30 ps, insertion 355 ps | own checks | 10.8 ps, 300.7 to 311.5 ps | 8.9 ps, 307.6 to 316.5 ps | 19.5 ps, 305.7 to 325.3 ps | 15.8 ps, 311.1 to 326.9 ps | 17.5 ps, 309.1 to 326.7 ps |
| scan | 16 chains | own checks | 1,669 to 1,670 flops a chain | 1,665 to 1,666 flops a chain | 1,664 to 1,665 flops a chain | 1,661 to 1,662 flops a chain | 1,664 to 1,665 flops a chain |
| M7 reservation | a third of the tracks | own checks, views check | 33.4% (43 bands), no wire in the bands | 33.4% (43 bands), no wire in the bands | 33.4% (43 bands), no wire in the bands | 33.4% (43 bands), no wire in the bands | 33.8% (41 bands), no wire in the bands |

Power is sign-off's figure at TT on the routed netlist with the workload's activity. Most of it rests on the kit's typical-only SRAM views, so it is an estimate. The release notes give each part's sign-off figures by corner, and the integration notes give power by part for one engine and for 96 as measured on releases 1.1 to 1.5.

## Status

Releases 3.1 to 3.5 are signed off: each passed its whole sign-off (SIGNOFF PASS) on its first run with `--record` on the working build, release 3.3 in run 068, 3.4 in run 069, 3.2 in run 070, 3.1 in run 071 and 3.5 in run 072. The own checks (eight on each part) and equivalence passed on every part, `signoff/pending` is empty, and CI rebuilt every routed DEF byte for byte from a fresh clone of commit 9a1bd4c (run 073). Not run for 3.x: `make signoff-*` and `make release-*` from fresh clones (the release bars), the timed scan capture tests and `make timing-classes`. Releases 1.0 to 2.5 were built at the commits that their release notes give, and 3.1 to 3.5 replace them. No ECO or metal-change script was retired: ECO 1 runs on release 3.1's routed database.

Closed are the specification, the interface and the plan review with a test for every finding, the bit-exact Python model with the matrix checks, the RTL at full size with its testbench (29 of 30 mutants caught on release 3.1's RTL, every mutant of the control logic among them, and 100% of lines and branches covered), the bench's `half_turns` and `one_slip` runs, the flow from synthesis to GDS and the hand-off views, whose SDC files hold the period and every budget as numbers, ECO 1, equivalence of every routed netlist with the RTL, and the project's own checks, each seen to fail on a bad input.

Open, with the details under each release's weaknesses and misses in the release notes:
- slip recovery is a limit of the slip node's local decisions. In the model every quarter turn and 638 of 640 half turns of one column are recovered, and 54 of 64 codewords with columns 20 to 22 half-turned, none of the losses with a clean parity check. With transient slips of one to three columns it loses 6.5% of codewords at 15 dB and 5.0% at 17 dB, 4 and 1 of 2,000 of them as a wrong message with a clean parity check (run M04), and it cannot recover a codeword in which most columns are slipped (run M01)
- the matrix was chosen among the first 14 shift sets that pass every check of the model (run M04), and other assignments of columns to layers were not searched
- power-ups in which a register copy differs from its original are outside the equivalence proof (five copies behind the slip clock gate, and in releases 3.3 to 3.5 copies behind the new register gates), and sign-off's rtl check rests the registers of its `[[retimed]]` lists on random runs, which the equivalence proof covers
- the size: about 111,000 routed cells against the planned 80,000 (specification, Size)
- a mutant that no test at the ports can catch survives: a two-port wrapper's read register held enabled. In the low-power revisions `scan_en` inverted at a memory gate's test enable is caught only by the gate pulse bench, an extra bench, so the own bench catches 90% there
- each change of `scan_en` must lie inside a shift period of 4.0 ns, so launch-off-shift patterns are not supported
- sign-off's DRC deck judges 76 of the die's 378 windows (65 of 325 in release 3.5), and the SRAMs have typical-only views, so paths through them and their power are estimates
- the grades' hold margin at FF is the flow's 6 ps
- release 3.5 moves the pins and changes the array's pitch against releases 3.1 to 3.4, so the DSP's top cannot take it in their place unchanged, and its congestion map is the project's own estimate against the layers' tracks (release 1.5's)
- release 3.3's setup slack at SS is +15.8 ps (run 068), against +29.7 ps in release 2.3

## Building and testing

The landing test is `make ci`, which `.ci/run` calls after installing its packages. It checks the model and the generated files, runs the function checks of sign-off on the RTL and on the low-power RTL, runs the `one_slip` bench run on both (`make one-slip`, `make one-slip-low-power`), runs the lockstep, the gates-open bench and the gate pulse check of both low-power revisions, and builds the 1.41 GHz part with ECO 1, the 1.6 GHz grade, the two low-power revisions and the compact derivative at full size through detailed routing, side by side, with their early sign-off and layout checks. It then proves the routed netlists equal to the RTL and runs the project's own checks. It fails on any failing check, a router violation or negative slack. At commit 9a1bd4c it took 26.8 minutes with `THREADS=8`, beside two whole sign-offs, and rebuilt every part's routed DEF byte for byte (run 073).

| command | what it does |
|---|---|---|
| `make signoff`, `make release` | release 3.1: every stage of the 1.41 GHz flow, ECO 1, the GDS and hand-off views with their check, the whole sign-off, the own checks and equivalence, then the release bars on that build |
| `make signoff-1.0`, `make release-1.0` | the same for the 1.41 GHz layout before ECO 1 |
| `make signoff-1600`, `make release-1600` | release 3.2, the 1.6 GHz grade, in `build/g1600` |
| `make signoff-low-power`, `make release-low-power` | release 3.3, the low-power revision, in `build/low_power` |
| `make signoff-1600-low-power`, `make release-1600-low-power` | release 3.4, the low-power revision of the grade, in `build/lp1600` |
| `make signoff-compact`, `make release-compact` | release 3.5, the compact derivative, in `build/compact` |
| `make synth` ... `make route` | synthesis and the layout stages through detailed routing, each from the previous checkpoint |
| `make eco` ... `make eco-equiv` | ECO 1 and each step after it, in `build/eco/` |
| `make route-1600` ... `make equiv-1600`, `make route-low-power` ... `make equiv-low-power`, `make route-1600-low-power` ... `make equiv-1600-low-power`, `make global-route-compact`, `make route-compact` ... `make equiv-compact` | the flow of the grade, a revision or the derivative, and each step after it |
| `make lockstep-low-power`, `make gates-open-low-power`, `make gate-pulse-low-power`, and the same with `-1600-low-power` and `-compact` | a revision against release 3.1 in every cycle, with its gates held open, and with every gate's pulses checked |
| `make gds views`, `make views-check` | the GDS and the hand-off views, and their check against the layout |
| `make own-checks`, `make equiv` | the project's own checks and equivalence on the latest layout |
| `make timing-classes` | endpoints below a slack by path class at SS, TT and FF |
| `make utilization`, `make congestion-map`, `make spans` | utilization at each stage, the global route's congestion by region with a picture, and the long routes |
| `make eco-capture-timed`, `make capture-timed-1600`, `make capture-timed-low-power`, `make capture-timed-1600-low-power`, `make capture-timed-compact` | the scan capture test with the routed delays |
| `make one-slip`, `make one-slip-low-power` | the bench's `one_slip` run: 120 noiseless codewords with one slipped column, checked against the sent message and states |
| `python3 -m model` | decoding failures with and without slips, slip node on and off |
| `python3 -m model.vectors` | regenerates `tests/cases/` |
| `python3 -m model.matrix`, `python3 -m model.matrix --check FILE` | prints the matrix after its checks and writes the ROMs with `--write-rtl`, or runs the checks on a stored table |
| `python3 -m model.slip_study`, `python3 -m model.draw_study` | slip recovery of the model (recovered, lost, wrong with a clean parity check), and of the first shift sets that pass the matrix checks |

A stage is rebuilt when the content of its inputs changes. The build folder `build/` may be a link to a cache folder, and every result rebuilds from the committed files. The sign-off reads `build/`, so `make signoff`, `make signoff-1600`, `make signoff-low-power`, `make signoff-1600-low-power` and `make signoff-compact` run with the default `BUILD_DIR`.

The documents are in `doc/`: the specification with the floorplan, clocking and size derivations, the interface, the integration notes for the DSP's top-level owner, the release notes and the design review. `runs/` holds the table of runs and a record of each run that decided something, `eco/` and `low_power/` describe ECO 1 and the low-power revision, and `checks/` the project's own checks.

## Tools

The flow needs the team's synthesis, place-and-route, simulation and equivalence tools, whose names, versions and commands are in `tools/README.rst`, and the installed sign-off command `signoff` (configurations `signoff/gateway_ldpc_eco.toml` for release 3.1 and `signoff/gateway_ldpc.toml` for its layout before ECO 1, which share `signoff/gateway_ldpc.common.toml` and the locked limits `signoff/gateway_ldpc.limits.toml`, `signoff/gateway_ldpc_1600.toml` for the 1.6 GHz grade, with the common file and the locked `signoff/gateway_ldpc_1600.limits.toml`, `signoff/gateway_ldpc_low_power.toml` for the low-power revision, with the common file and the locked `signoff/gateway_ldpc_low_power.limits.toml`, `signoff/gateway_ldpc_1600_low_power.toml` for the low-power revision of the grade, with the common file and the locked `signoff/gateway_ldpc_1600_low_power.limits.toml`, and `signoff/gateway_ldpc_low_power_compact.toml` for the compact derivative, with the common file and the locked `signoff/gateway_ldpc_low_power_compact.limits.toml`). The locked `signoff/gateway_ldpc_slip_recovery.limits.toml` sets the compact derivative's bars for a slip-recovery revision of it, and no configuration includes it, since every part carries the mended slip node. Open tools do the rest: OpenROAD for pictures, Verilator, KLayout, Python 3 with NumPy, and the ASAP7 kit of the flow's installation.
