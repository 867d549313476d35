054 Release 1.5, and the derivative against release 1.3
========================================================

``make release-compact`` ran ``signoff run
signoff/gateway_ldpc_low_power_compact.toml --release -j 4 --out
build/signoff_compact_release`` on the build of run 052, in the same clone at
commit 5e7b105, with nothing in ``signoff/pending``. It took 2,344 s
(39 minutes) and ended in SIGNOFF PASS with the release bars, nothing
open (``release`` true in ``report.json``)::

    PASS  frozen       2 of 2 items passed, 339 s
    PASS  slack        36 of 36 items passed, 602 s
    PASS  bench        14 of 14 items passed, 1135 s
    PASS  power        3 of 3 items passed, 1278 s
    PASS  ir           2 of 2 items passed, 1487 s
    PASS  rtl          7 of 7 items passed, 1549 s
    PASS  gatesim      22 of 22 items passed, 2004 s
    PASS  drc          3 of 3 items passed, 2075 s
    PASS  mutants      2 of 2 items passed, 2320 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_low_power_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals that of runs 050 and 052. At a release the mutant bars
count the design's own bench alone, so survivors 9 and 21, which only the
extra benches catch (the bench with the gates held open and the gate pulse
check), count again beside 22, and the bars still pass (27 of 30, 90%, and
every mutant of the control logic), as at release 1.3.

Against release 1.3
-------------------

Release 1.3's figures are those of runs 038 and 039, the derivative's those of
runs 050, 052 and this run on the same layout; power by part from
``scripts/power_parts.py`` on each sign-off's power check, utilization from
``make utilization``, global route from the router's log, and the worst port
from ``make timing-classes`` on each sign-off's SPEF.

==========================================  ==========================  ==========================
figure                                      release 1.3                 release 1.5
==========================================  ==========================  ==========================
die                                         263.52 x 131.76 um          248.40 x 124.20 um
die area / core area                        34,721.4 / 33,872.3 um2     30,851.3 / 30,051.1 um2
utilization, floorplan / placed / routed    62.51 / 70.68 / 71.83%      70.43 / 80.49 / 81.21%
global route: first route / left over       1 / 3 edges                 4 / none
wire length, routed                         898,634 um                  849,893 um
power at TT, workload                       201.2 mW                    201.9 mW
SRAM macros, their Liberty                  106.2 mW                    106.1 mW
SRAM macros, the specification's addition   30.5 mW                     30.5 mW
registers                                   39.7 mW                     39.8 mW
clock tree, gates included                  14.2 mW                     14.9 mW
other logic                                 10.6 mW                     10.5 mW
96 engines                                  19.3 W                      19.4 W
setup at SS / TT / FF                       +27.5 / +123.9 / +171.1 ps  +28.4 / +169.7 / +205.7 ps
hold at SS / TT / FF, both modes            +21.7 / +12.4 / +7.1 ps     +21.7 / +12.3 / +7.7 ps
shift setup at SS                           +1,732.7 ps                 +1,368.2 ps
worst port setup at SS                      +45.5 ps (``out_ready``)    +66.3 ps (output data)
cells, synthesized / routed                 98,665 / 110,323            98,665 / 110,120
SLVT share                                  8.44%                       10.52%
cell area                                   16,945.1 um2                17,027.1 um2
static IR drop                              2.02% (14.1 mV)             1.84% (12.9 mV)
clock skew, sign-off                        25.6 ps                     20.3 ps
clock latency at SS, sign-off               308.6 ps                    280.6 ps
clock tree at SS, before routing            329.8 to 344.8 ps, 14.9 ps  298.5 to 317.1 ps, 18.6 ps
==========================================  ==========================  ==========================

The derivative meets every target of release 1.3 in an outline 11.1% smaller.
Its wire is 5.4% shorter and its power 0.7 mW higher: the clock tree takes
0.7 mW more, with 20.3 ps of skew against 25.6 ps and a mean register arrival
28 ps earlier. The IR drop is lower although the current per unit of area is about 13%
higher; where each run found its worst drop was not compared, so the cause is
not known. Shift setup is 364.5 ps less, still 1.37 ns in
hand at 4.0 ns. The trial of run 048 (199.8 mW, +30.3 ps) and this layout
differ only in the south pins and the placement that followed from them.
