018 make signoff from a clean checkout
======================================

Commit 3d30c1f was cloned into a new folder, with ``build/`` a link to an
empty cache folder, and ``make signoff THREADS=8`` was run once. It built
every stage from synthesis to the GDS and the hand-off views, checked the
views, ran the whole ``signoff run signoff/gateway_ldpc.toml -j 4 --out
build/signoff_full``, then ``make own-checks`` and ``make equiv``. It ended
with ``make signoff: PASS`` after 5,432 s (90.5 minutes) of wall time. A
landing test from another fresh clone ran beside it for its first 17 minutes.

=========================  ===========  ===========================================
part                       wall time    result
=========================  ===========  ===========================================
synthesis to routed        4 minutes    110,726 cells, 0 router violations
GDS and views              2 minutes
``make views-check``       0.5 minutes  every model arc within 1.4 ps of the layout
whole sign-off             82 minutes   SIGNOFF PASS, 29 passed, nothing pending
``make own-checks``        1.5 minutes  7 passed, 0 failed
``make equiv``             1 minute     both jobs proved
=========================  ===========  ===========================================

The layout is the one of run 017, cell for cell: the same routed DEF and the
same netlist as the trial build of the new flow.

::

    PASS  lvs          7 of 7 items passed, 850 s
    PASS  bench        14 of 14 items passed, 1061 s
    PASS  slack        36 of 36 items passed, 1930 s
    PASS  power        3 of 3 items passed, 2108 s
    PASS  equiv        6 of 6 items passed, 2124 s
    PASS  routing      6 of 6 items passed, 2990 s
    PASS  ir           2 of 2 items passed, 3465 s
    PASS  gatesim      22 of 22 items passed, 4236 s
    PASS  clocks       10 of 10 items passed, 4325 s
    PASS  drc          3 of 3 items passed, 4736 s
    PASS  mutants      2 of 2 items passed, 4897 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: PASS

Figures
-------

Beside run 014, the whole sign-off of the run 012 layout:

===========================  ============  ============
figure (report.json)         run 014       run 018
===========================  ============  ============
setup slack, func, SS        +27.0 ps      +53.2 ps
setup slack, func, TT        +128.5 ps     +135.1 ps
setup slack, func, FF        +174.8 ps     +178.9 ps
hold slack, FF, both modes   +6.7 ps       +7.1 ps
hold slack, TT               +10.9 ps      +11.5 ps
hold slack, SS               +20.6 ps      +20.6 ps
setup slack, shift, SS       +2048.3 ps    +2051.0 ps
clock skew at the registers  19.7 ps       18.2 ps
clock slew at the registers  25.3 ps       24.8 ps
clock latency, SS            266.4 ps      282.0 ps
port skew                    8.8 ps        7.4 ps
power at TT                  257.4 mW      258.5 mW
macro power                  170.3 mW      170.8 mW
clock power                  19.5 mW       19.8 mW
leakage                      2.7 mW        2.7 mW
static IR drop               2.19%         2.20%
static IR drop               15.3 mV       15.4 mV
cells in the layout          120,213       110,726
cell area                    17,786.6 um2  17,209.3 um2
utilization                  74.31%        72.61%
synthesized cells            99,302        99,302
wire length                  879,900 um    895,712 um
vias                         1,247,087     1,210,146
router violations            0             0
DRC violations               0             0
codeword cycles              2,109         2,109
last input to first output   2,113         2,113
layer latency                39            39
mutants caught               96.67%        96.67%
line coverage                100.00%       100.00%
branch coverage              100.00%       100.00%
die area                     34,721.4 um2  34,721.4 um2
timed endpoints              110,698       110,698
===========================  ============  ============

The figures moved with the clock tree stage of run 017, and for no other
reason: the RTL, the constraints, the placement and the configuration are
those of run 014. Setup at SS gained 26.2 ps. The worst path now runs from
the ``out_ready`` port to the packer's slot registers, and we did not trace
the gain further than the 9,192 hold cells that repair no longer adds and the
earlier launch of the SRAM read paths. Cell area fell by 3.2%
and the vias by 3.0%. The wire grew by 1.8%, since the scan chains in clock-leaf
order are longer. The clock latency rose by 15.6 ps at SS with the SRAM tap
buffers on the root net (run 017). Power rose by 1.2 mW, which is within the
record's 2%. ``runs/signoff.csv`` had been renewed from the same layout before
this run (run 017), so the record check compared like with like.

The own checks on the same build:

::

    PASS   scan-shift        16 chains of 1669 to 1670 flops, 3356 shifts at 4.0 ns, every bit out after its chain's length
    PASS   reset-state       in_ready 1 after edge 5 with rst_n high, control outputs unknown in 0 of 2243 cycles
    PASS   vt-mix            10.81% SLVT (11965 of 110726 cells; LVT 98761, RVT 0, other 0), limit 32%
    PASS   register-fanout   largest 32 sinks, 0 of 26706 registers over 32
    PASS   clock-tree        insertion 303.0 to 319.2 ps (mean 307.1, limit 355), skew 16.1 ps (limit 30)
    PASS   layer-latency     39 cycles at 64 lanes, limit 40; at the macros in 11 runs, 42 codewords, largest 39 cycles
    PASS   floorplan-targets 21 items of scripts/check_layout.py on build/final/gateway_ldpc.def
    equivalence: PASS, build/final/gateway_ldpc.v equals the RTL through build/synth/gateway_ldpc.v

Not judged
----------

The DRC deck ran on 76 of the die's 378 windows, which sign-off drew, and the
other windows were not judged in this run. The SRAMs have typical-only views,
so the SRAM paths at SS and FF, the macro power (170.8 mW of the 258.5 mW) and
the drop that rests on it are estimates. The equivalence proof covers the
power-ups in which every register copy holds its original's value (run 013).
The release bars on this same build are run 019.
