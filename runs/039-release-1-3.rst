039 Release 1.3, and the revision against release 1.1
=====================================================

``make release-low-power`` ran ``signoff run
signoff/gateway_ldpc_low_power.toml --release -j 4 --out
build/signoff_low_power_release`` on the build of run 038, in the same clone
at commit 1917b4a, with nothing in ``signoff/pending``. It took 2,142 s (36 minutes)
and ended in SIGNOFF PASS with the release bars, nothing open (``release``
true in ``report.json``)::

    PASS  frozen       4 of 4 items passed, 263 s
    PASS  slack        36 of 36 items passed, 572 s
    PASS  power        3 of 3 items passed, 1033 s
    PASS  bench        14 of 14 items passed, 1200 s
    PASS  ir           2 of 2 items passed, 1344 s
    PASS  rtl          7 of 7 items passed, 1580 s
    PASS  gatesim      22 of 22 items passed, 1695 s
    PASS  drc          3 of 3 items passed, 1935 s
    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gateway_ldpc_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals that of run 038. At a release the mutant bars count the
design's own bench alone, so survivor 9 of run 037, which only the extra bench
with the gates held open catches, is a survivor again beside 21 and 22, and
the bars still pass (27 of 30, and 20 of 20 in control logic). The DRC deck
again judged 76 of the die's 378 windows, and the rest were not judged.

Release 1.3 against release 1.1
-------------------------------

Release 1.1's figures are those of runs 021 and 022 (power by part from run
034 on the same layout), the revision's those of run 038 and this run on the
same build. Power is sign-off's at TT with the workload's activity, split by
``scripts/power_parts.py``, and rests on the SRAMs' typical-only views.

==========================================  ==========================  ==========================
figure                                      release 1.1                 release 1.3
==========================================  ==========================  ==========================
power at TT, workload                       258.5 mW                    201.2 mW
SRAM macros, their Liberty                  140.3 mW                    106.2 mW
SRAM macros, the specification's addition   30.5 mW                     30.5 mW
registers                                   53.5 mW                     39.7 mW
clock tree, gates included                  19.8 mW                     14.2 mW
other logic                                 14.4 mW                     10.6 mW
96 engines                                  24.8 W                      19.3 W
setup at SS / TT / FF                       +53.2 / +135.1 / +178.9 ps  +27.5 / +123.9 / +171.1 ps
hold at SS / TT / FF, both modes            +20.6 / +11.5 / +7.1 ps     +21.7 / +12.4 / +7.1 ps
shift setup at SS                           +498.7 ps                   +1,732.7 ps
worst port slack at SS                      +51.7 ps (``out_ready``)    +45.5 ps (``out_ready``)
cells, synthesized / routed                 99,321 / 110,728            98,665 / 110,323
SLVT share                                  10.81%                      8.44%
cell area                                   17,209.5 um2                16,945.1 um2
wire length                                 895,713 um                  898,634 um
static IR drop                              2.20% (15.4 mV)             2.02% (14.1 mV)
clock skew, sign-off                        18.2 ps                     25.6 ps
clock latency at SS, sign-off               282.0 ps                    308.6 ps
clock tree at SS, before routing            303.0 to 319.2 ps, 16.1 ps  329.8 to 344.8 ps, 14.9 ps
clock gates                                 9                           52
scan flops, chains                          26,706, 16                  26,642, 16
==========================================  ==========================  ==========================

The revision's worst port slack through each port group, setup / hold at SS
(``make timing-classes`` with sign-off's SPEF of run 037, the same layout)::

    port: LLR input:   SS 95.0 / 32.3
    port: in_ready:    SS 79.9 / 140.3
    port: out_ready:   SS 45.5 / 82.1
    port: output data: SS 61.6 / 73.4
    port: reset:       SS 96.4 / 53.5
    port: test inputs: SS 99.7 / 49.2

Each gate's enable duty in the workload, from the activity of this build's
power check (release 1.1 has the first two rows alone)::

    lane groups               8   95.2%
    slip node                 1   48.7%
    posterior, read, write    7+7 90.6%
    delay line, read, write   6+6 88.7%
    edge signs, read, write   2+2 40.7%, 44.4%
    check state, read, write  1+1 71.0%
    slip beliefs, read, write 1+1 22.2%
    LLR macros                2   12.9%
    LLR request registers     2   12.9%
    LLR read words            2   12.0%
    loader's beat registers   1   20.3%
    slip word path            1   26.6%
    read-out                  1   3.4%

The setup margin at SS fell from +53.2 ps to +27.5 ps, because the new gates
raise the tree's insertion delay and the revision's layout is new. The worst
path is within the slip node, as in release 1.1. Synthesis gives both
the same 26,062 registers, and placement made 580 register copies in place of
644 for the registers of more than 31 sinks, so the scan flops are 64 fewer. ``scan_en`` reaches all 26,694 enable pins within 0.41 ns at SS,
where release 1.1's ECO cells put the last at 1.54 ns.
