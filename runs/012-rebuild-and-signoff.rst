012 Rebuild from a clean folder and the second whole sign-off
=============================================================

The flow of commit 4ce5990 was run from an empty build folder with ``make
ci-flow THREADS=8``, then ``make gds views``, and the layout went through
``signoff run signoff/gateway_ldpc.toml -j 4 --record --out
build/signoff_full``. The flow took about 8 minutes to the routed database
and its checks, and sign-off took 84 minutes of wall time, with an
equivalence job and the project's own checks running beside it.

Layout
------

The rebuilt layout gave the figures of run 011 again, to the cell.

=======================================  ================
Figure                                   this run
=======================================  ================
synthesized cells (synthesis log)        99,321
placed cells                             107,518
routed cells, fill and taps aside        120,213
hold buffers                             11,540
clock buffers                            1,269
cell area (um2)                          17,786.6
utilization: floorplan, placed, routed   62.22%, 70.83%, 73.86%
SLVT share, routed                       8.40%
setup at SS, extracted (ps)              +20.4
hold at FF, extracted (ps)               +6.8
router violations                        0
register clock insertion, SS (ps)        287.6 to 303.9
register clock skew, SS (ps)             16.3
=======================================  ================

The clock figures come from ``make clock-tree`` on the clock-tree database.
``make own-checks`` passed all seven checks on this layout. The abstract LEF
of ``make views`` has 5,082 obstructions on M7 and none of them lies inside
the 43 reserved bands, which a one-off script counted from the LEF and the
DEF's blockages. That count is not part of the landing checks.

The five worst setup paths at SS all end in the slip unit's evidence sums
(``u_slip.u_evidence.g_tree[1]`` and ``[2]``, ``group_sum``), from the word
and LLR delay registers through a chain of full adders, at +20.4 to +26.3 ps.
The five worst hold paths, +6.8 to +7.7 ps at FF, run between neighbouring
delay registers of the slip unit (``word_delay``, ``llr_pipe``) and into its
marginalizer and normalizer. The worst setup path, from
``build/reports/route_setup_ss.txt``::

    284.9  284.9   clock network delay (propagated)
     57.7  342.7 v u_slip.word_delay[309]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     ...          seven full adders and majority gates, three AOI/OAI levels
      0.1  889.8 ^ u_slip.u_evidence.g_tree[1].group_sum[47]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    245.8  954.8   clock network delay (propagated)
    -25.0  929.8   clock uncertainty
      9.3  939.1   clock reconvergence pessimism
    -29.0  910.1   library setup time
           20.4   slack (MET)

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 2062 s
    PASS  electrical   13 of 13 items passed, 2030 s
    PASS  gatesim      22 of 22 items passed, 4213 s
    FAIL  clocks       10 of 11 items passed, 4156 s
            fail pending/slew/*/TT: nothing fails under the pending row gateway_ldpc:clocks:slew/*/TT: remove the row
    FAIL  ir           2 of 4 items passed, 4433 s
            fail pending/drop/VDD: nothing fails under the pending row gateway_ldpc:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row gateway_ldpc:ir:drop/VSS: remove the row
    FAIL  drc          3 of 5 items passed, 4881 s
            fail pending/rule/M6.W.2: nothing fails under the pending row gateway_ldpc:drc:rule/M6.W.2: remove the row
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row gateway_ldpc:drc:rule/V0.M1.AUX.3: remove the row
    PASS  mutants      2 of 2 items passed, 5032 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row gateway_ldpc:record: remove the row
    SIGNOFF FAIL gateway_ldpc (not signed off): 25 passed; failed: ir, drc, clocks, record

Every measured item passed. The four failing checks failed only on their
pending rows, which listed the misses of run 009 that the fixes of run 011
removed: the clock slew at TT, the static drop on both rails, the M6 via
landings and the M1 marker. The record row went with the first
``runs/signoff.csv``, which this run wrote (19 figures, among them 257.4 mW
and die_area_um2 34,721.4).

The DRC deck ran on 76 of the die's 378 windows, as sign-off chooses them.
The static drop is measured from the 63 M9 pin shapes of each rail taken as
ideal sources, with the macros at the power that ``doc/specification.rst``
gives.

Next
----

The six rows were taken out of ``signoff/pending``, the die-area goal of the
RTL freeze was added, and a whole run without ``--record`` was started, so
that the record check compares against the committed file. The own row
``equiv-rtl`` stays: the routed netlist still ends without an answer against
the RTL (run 010).
