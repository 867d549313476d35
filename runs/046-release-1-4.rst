046 Release 1.4
===============

``make release-1600-low-power`` ran the release bars on the build of run 045
(the fresh clone of commit 6b17177)::

    signoff run signoff/gateway_ldpc_1600_low_power.toml --release -j 4 --out build/signoff_1600_low_power_release
    PASS  frozen       4 of 4 items passed, 281 s
    PASS  slack        36 of 36 items passed, 760 s
    PASS  power        3 of 3 items passed, 1461 s
    PASS  rtl          7 of 7 items passed, 1714 s
    PASS  gatesim      22 of 22 items passed, 1760 s
    PASS  ir           2 of 2 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 2112 s
    PASS  mutants      2 of 2 items passed, 2244 s
          note: survivor 9 (all): ... g_posterior[6].u_posterior.write_enable_q stuck at 1 at pin wen_in ...
          note: survivor 21 (all): ... test_enable inverted at pin SE of g_delay_line[3].u_delay_line.u_write_clock_gate.u_clock_gate
          note: survivor 22 (all): ... u_check_state_1.read_pending stuck at 1
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_1600_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 2,250 s. Nothing is open, and every figure equals run 045's. At a
release the mutant bars count the design's own bench alone, so mutants 9 and
21, which the bench with the gates held open and the gate pulse bench catch in
run 045, are survivors again beside 22, and 27 of 30 (90%) are caught against
the bar of 85%, as for release 1.3 (run 039). Release 1.4 is signed off at
commit 6b17177.

Comparison
----------

Release 1.2's figures are those of runs 032 and 033, its power by part from a
power check of its routed database, byte for byte run 032's, made for this
comparison::

    signoff run signoff/gateway_ldpc_1600.toml --only power -j 4 --out build/sig_1600_power
    PASS  power        3 of 3 items passed
    python3 scripts/power_parts.py build/sig_1600_power --spec-macro-mw 30.5
    Total: SRAM 159.03 + registers 60.44 + clock tree 20.18 + other logic 15.84 + specification's macro power 30.50 = 286.00 mW

Release 1.3's are those of runs 038 and 039 (its clock buffers from the power folder of
run 037, the same layout), and release 1.4's those of run
045 and this run on the same build, with its power by part from run 044 on the
same layout. Power is sign-off's at TT with the workload's activity, each at
its own period, and rests on the SRAMs' typical-only views.

==========================================  ==========================  ==========================  ==========================
figure                                      release 1.2 (625 ps)        release 1.3 (709 ps)        release 1.4 (625 ps)
==========================================  ==========================  ==========================  ==========================
power at TT, workload                       286.0 mW                    201.2 mW                    225.9 mW
SRAM macros, their Liberty                  159.0 mW                    106.2 mW                    120.3 mW
SRAM macros, the specification's addition   30.5 mW                     30.5 mW                     30.5 mW
registers                                   60.4 mW                     39.7 mW                     45.6 mW
clock tree, gates included                  20.2 mW                     14.2 mW                     17.4 mW
other logic                                 15.8 mW                     10.6 mW                     12.2 mW
96 engines                                  27.5 W                      19.3 W                      21.7 W
setup at SS / TT / FF                       +23.8 / +104.6 / +144.9 ps  +27.5 / +123.9 / +171.1 ps  +32.3 / +108.4 / +146.2 ps
hold at SS / TT / FF, both modes            +21.2 / +12.2 / +7.6 ps     +21.7 / +12.4 / +7.1 ps     +6.9 / +7.3 / +6.7 ps
shift setup at SS                           +1,787.3 ps                 +1,732.7 ps                 +1,682.4 ps
worst port slack at SS                      +27.5 ps (``out_ready``)    +45.5 ps (``out_ready``)    +37.5 ps (``out_ready``)
cells, synthesized / routed                 100,543 / 111,120           98,665 / 110,323            99,990 / 112,664
SLVT share                                  15.84%                      8.44%                       16.91%
cell area                                   17,054.5 um2                16,945.1 um2                17,172.2 um2
wire length                                 840,901 um                  898,634 um                  902,681 um
static IR drop                              2.44% (17.1 mV)             2.02% (14.1 mV)             2.25% (15.7 mV)
clock skew, sign-off                        16.1 ps                     25.6 ps                     20.5 ps
clock latency at SS, sign-off               290.4 ps                    308.6 ps                    277.7 ps
clock tree at SS, before routing            309.6 to 326.4 ps, 16.8 ps  329.8 to 344.8 ps, 14.9 ps  297.9 to 313.6 ps, 15.7 ps
clock gates                                 9                           52                          52
clock buffers                               973                         1,039                       1,340
==========================================  ==========================  ==========================  ==========================

The revision takes 60.1 mW (21%) less than the grade, 9.1 mW under its limit.
The SRAM gates take 38.8 mW of it, the register gates 14.9 mW, and the
clock tree and the logic behind the gated registers the rest. Against release
1.3 every part grows by about the ratio of the periods (1.13), the clock tree
by 1.23, because the released tree has 1,340 buffers where release 1.3's has
1,039 and the grade's 973. Setup at SS is 8.5 ps better than the grade's: the worst path is logic in
one gated group, as in run 041, and the gates cost it nothing.

Each gate's enable duty in the workload, from the activity of run 044's power
check, equals release 1.3's, because the workload takes the same cycles::

    lane groups               8    95.2%
    slip node                 1    48.7%
    posterior, read, write    7+7  90.6%
    delay line, read, write   6+6  88.7%
    edge signs, read / write  2+2  40.7% / 44.4%
    check state, read, write  1+1  71.0%
    slip beliefs, read, write 1+1  22.2%
    LLR macros                2    12.9%
    LLR request               2    12.9%
    LLR read word             2    12.0%
    slip word path            1    26.6%
    read-out                  1    3.4%
    input beat                1    20.3%
