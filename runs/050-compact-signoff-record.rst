050 Release 1.5: the derivative's layout and its whole sign-off with the record
===============================================================================

The floorplan fix of run 049 moved only the south pins, but every stage after
the floorplan reran on it, so this is a new layout: commit 5aba9b1's flow
files (the same as at 279057c), ``make route-compact`` with ``THREADS=8``
(156 s from the floorplan to the routed database), then
``make gds-compact views-compact views-check-compact`` (views check PASS, none
of the abstract's M7 shapes inside the 41 bands) and::

    signoff run signoff/gateway_ldpc_low_power_compact.toml --record -j 4 --out build/signoff_compact_record

It took 2,498 s, with CI's run of run 053 beside it for its first 27 minutes,
and passed::

    PASS  frozen       2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 11 of 83981 compare points rest on 20000 random cycles (u_packer.u_syndrome.count_high[1], ...)
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 65 of the die's 325 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 22 (all): ... ldpc_regfile_128x64.v:62: u_check_state_1.read_pending stuck at 1
    PASS  goals        6 of 6 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=30851 core_area_um2=30051 cell_area_um2=17027 wire_length_um=8.4989e+05
             power_mw=201.87 period_ns=0.709 setup_slack_ns=0.028367 hold_slack_ns=0.007743 ...
    SIGNOFF PASS gateway_ldpc_low_power_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the derivative's rows in ``runs/signoff.csv``. The own checks
(``make own-checks`` in the derivative's copy) passed 8 of 8 on the same
layout: SLVT 10.52%, at most 32 sinks a register, the tree before routing at
298.5 to 317.1 ps with 18.6 ps of skew, 16 chains shifted and captured with
all 52 gates open and closed and the 36 macro clock pins as in the RTL, the
reset state, 39 cycles of layer latency and the 21 floorplan items with the
derivative's 70%.

Layout
------

Global route: the first route left 4 gcell edges over the adjusted capacity
by 4 tracks (all with free tracks), with the tightest area at (91.2, 4.6) to
(93.5, 6.8) um, at 122% of what detailed routing can fill, under the south
row's second pair; after the repairs the incremental route stored no
congestion marker. Setup was +18.3 ps and hold +7.9 ps on the global-route
estimates. Detailed routing ended with no marker. Utilization was 70.43% at
the floorplan, 80.49% after placement and 81.21% after routing.

``make congestion-map`` (``doc/figures/congestion_compact.png``), usage of the
tracks in % and the share of gcells above 90%, against the trial of run 048:

=============================  ============  ============  ============  ============  ============
region                         M3            M4            M6            all, trial    all
=============================  ============  ============  ============  ============  ============
west: LLR banks and channel    43.3, 3.6%    42.9, 2.2%    38.7, 0.4%    29.6, 0.3%    32.1, 0.3%
north macro row                35.1, 0.6%    45.7, 1.7%    45.1, 2.8%    26.2, 0.0%    27.9, 0.1%
lane array                     46.4, 1.5%    55.5, 2.5%    47.0, 0.1%    36.4, 0.0%    38.8, 0.0%
south macro row                38.6, 0.6%    46.8, 1.1%    51.2, 0.9%    30.7, 0.0%    32.4, 0.0%
east strip                     36.6, 0.1%    36.9, 0.4%    18.9, 0.0%    23.9, 0.0%    25.0, 0.0%
=============================  ============  ============  ============  ============  ============

``make spans``, against release 1.3's routed database (mean a net):

==================================  ============================  ============================
route                               release 1.3                   release 1.5
==================================  ============================  ============================
posterior read data, 448 nets       18,444 um, 41.2 um            13,713 um, 30.6 um
delay-line read data, 384 nets      12,646 um, 32.9 um            14,198 um, 37.0 um
check-state read data, 192 nets     6,767 um, 35.2 um             6,257 um, 32.6 um
slip-belief read data, 64 nets      352 um, 5.5 um                2,623 um, 41.0 um
LLR bank read data, 512 nets        13,176 um, 25.7 um            14,972 um, 29.2 um
``in_data`` ports, 256 nets         1,001 um, 3.9 um              682 um, 2.7 um
slip node's registers, x            1.2 to 187.8 um               1.2 to 174.3 um
==================================  ============================  ============================

Timing by class
---------------

``make timing-classes`` with this run's SPEF, within 40 ps, count below 0 /
worst in ps::

    class                    setup ss   hold ss    hold tt    hold ff
    slip evidence sums       0 / 28.3   0 / 22.0   0 / 12.3   0 / 7.7
    slip marginalizers       0 / 39.6   0 / 24.1   0 / 13.6   0 / 8.5
    slip node, other         -          0 / 23.8   0 / 13.1   0 / 8.2
    port: out_ready          -          0 / 20.1   0 / 14.8   0 / 10.2

No path into a gate's enable comes within 40 ps. The worst path is the
evidence sums' (``u_slip.llr_pipe[665]`` to ``group_sum[15]``: 539.5 ps of
logic, 23.2 ps of wire, 8.1 ps of skew, 21 gates, 22.5 um), logic inside the
slip node as in release 1.3. Worst slack through each port group at SS, setup
/ hold: LLR input +94.4 / +46.8 ps, ``in_ready`` +93.2 / +142.4, ``out_ready``
+121.4 / +20.1, output data +66.3 / +89.7, reset +98.1 / +71.7, test inputs
+79.0 / +38.8; the worst port setup is the output data's, +66.3 ps.

Against release 1.3
-------------------

Release 1.3's figures are those of runs 038 and 039; power by part from
``scripts/power_parts.py`` on each sign-off's power check.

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
