041 Release 1.4 baseline: release 1.3's RTL at the grade's 625 ps, and the plan
==============================================================================

Release 1.4 brings release 1.3's clock gates to the 1.6 GHz grade: the same
targets as the grade at 625 ps, and at most 235 mW at TT with the workload
(``signoff/gateway_ldpc_1600_low_power.limits.toml``). Before any change we
built release 1.3's RTL copy (``low_power/*.patch`` after ``eco/*.patch``, no
new RTL) with the grade's settings and release 1.3's, and measured it by path
class, by clock group and by part.

Method
------

``make route-1600-low-power`` from commit 3fa131a's files, with
``THREADS=8``: synthesis at 625 ps with the grade's effort, the grade's setup
margin of 10 ps before detailed routing, the ``shift`` mode in the repair
sessions with the buffer on ``scan_en``, and release 1.3's SRAM gates in place
of the SRAM clock buffers and ``FLOW_MACRO_LANES`` (``grades/1600_low_power.mk``).
It took 227 s to the routed database. Then::

    signoff run signoff/gateway_ldpc_1600_low_power.toml --only slack,clocks,electrical,power -j 4 --out build/sig_lp16_base
    make -C build/lp1600/source GRADE=1600_low_power ... timing-classes CLASSES_SPEF_DIR=build/sig_lp16_base/parasitics CLASSES_BELOW=40
    python3 scripts/power_parts.py build/sig_lp16_base --spec-macro-mw 30.5

``flow/clock_groups.tcl`` (new in commit 7774c48, run by ``make timing-classes``)
walks the clock tree from the port and writes, for every register and macro
clock pin, the gate above it (or the free tree), the buffers above and below
that gate and the arrival at SS. The timing classes now count paths into a
gate's enable and paths between registers of different clock groups, one of
them gated, as classes of their own.

Results
-------

The baseline already meets both targets, with sign-off's figures::

    PASS  power        3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    figures: power_mw=223.17 period_ns=0.625 setup_slack_ns=0.022911 hold_slack_ns=0.005388

Setup +22.9 / +115.8 / +155.6 ps at SS / TT / FF, hold +22.5 / +12.5 / +5.4 ps
in both modes, shift setup +1,644.4 ps at SS, clock skew 21.4 ps and latency
307.1 ps at SS, 110,816 routed cells. The router left no marker, and global
route ended with the 3 edges over the adjusted capacity that release 1.3 has.
The clock-tree check before routing (``make clock-tree``) read 328.2 to 343.8
ps of insertion and 15.6 ps of skew at SS, against 355 and 30 ps.

Endpoints by class, count below 0 / worst slack in ps (those within 40 ps)::

    class                    setup ss   hold ss    hold tt    hold ff
    slip marginalizers       0 / 22.9   0 / 25.8   0 / 14.5   0 / 8.8
    slip evidence sums       0 / 26.9   0 / 22.5   0 / 13.0   0 / 6.6
    lane groups              0 / 31.7   0 / 26.8   0 / 15.5   0 / 9.8
    slip neighbour terms     0 / 36.6   0 / 27.8   0 / 15.4   0 / 10.2
    port: out_ready          0 / 36.7   -          0 / 28.0   0 / 18.1
    slip node, other         -          0 / 22.5   0 / 12.5   0 / 5.4
    free to gated registers  -          -          -          0 / 34.8
    clock-gate enables       -          -          -          -

No endpoint misses at any corner, and nothing misses at TT or FF within 40 ps
of setup. No path into the enable of any of the 52 gates comes within 40 ps,
at any corner, on either side. Of the paths between clock groups, only hold at
FF from free to gated registers comes within 40 ps (34.8 ps).

Worst late path of the four closest classes at SS (slack; logic / wire / skew)::

    slip marginalizers    22.9  minus_state[10] -> effective_llr[35]        464.9 / 28.6 / -0.5 ps, 13 gates
    slip evidence sums    26.9  u_slip.word_delay[113] -> group_sum[20]     424.6 / 14.2 / -34.4 ps, 14 gates
    lane groups           31.7  delay line read_data[29] -> posterior_new[6] 354.8 / 18.3 / -31.4 ps, 9 gates
    slip neighbour terms  36.6  penalty_held[0] -> adjacent_odd[10]          396.2 / 23.7 / -6.0 ps, 13 gates

Power by part (mW), against release 1.3's of run 039 at 709 ps::

    part                         1.4 baseline  release 1.3
    SRAM macros, Liberty         120.2         106.2
    registers                    45.1          39.7
    clock tree, gates included   15.6          14.2
    other logic                  11.7          10.6
    specification's macro power  30.5          30.5
    total                        223.2         201.2

Every part grows by about the ratio of the periods (709 / 625 = 1.134), and
each gate's enable duty is release 1.3's, because the workload takes the same
cycles.

Where the clock's insertion comes from
--------------------------------------

``flow/clock_groups.tcl`` on the routed databases of releases 1.1, 1.2 and 1.3
and the baseline, with the flow's SPEF at SS:

========================================  =========  =========  =========  ===========
group                                     1.1        1.2        1.3        1.4 base
========================================  =========  =========  =========  ===========
registers, mean arrival (ps)              282.9      289.1      307.8      305.1
free-running registers                    14,781     14,713     7,276      7,207
buffers to a free register                6          7          7 and 8    8
slip gate: buffers above, clock in (ps)   2, 96.4    2, 95.4    3, 122.9   3, 118.6
slip gate: own delay, buffers below       22.8, 4    22.7, 4    17.3, 4    17.7, 4
slip gate: 6,356 registers, mean (ps)     284.3      289.4      308.0      307.9
word gate: buffers above, below           none       none       3, 4       3, 4
word gate: 4,032 registers, mean (ps)     none       none       312.3      304.2
lane gates: buffers above, mean (ps)      3, 284.9   4, 291.6   4, 306.4   4, 304.6
LLR data gates: buffers above, below      none       none       5, 2       5, 2
========================================  =========  =========  =========  ===========

The tree builder balances every branch against the slowest one, and the
slowest is the slip node's. Its registers span the whole width of the die
(318 um) behind a single gate, so the gate needs four levels of buffers below
it. In release 1.1 that gate hung two buffers below the root. With the word
gate added in release 1.3, two large gated subtrees of 6,356 and 4,032
registers sit side by side in the slip node, the builder hangs both three
buffers down, and the free tree is padded to 8 levels to meet them. The gate's
own delay (17 to 24 ps) adds to each gated branch, and the gates of the LLR
banks, with few loads, hang five buffers down to match. That is the 18 to
25 ps of added insertion. The gates stand within 2 to 35 um of their loads'
centre, except the loader's beat gate (63 um), whose 258 registers span
278 um.

The added skew shows in two classes. Paths from the word gate's registers to
the slip gate's (slip evidence sums) see their capture edge 34.4 ps before the
launch edge, and paths from the delay-line read registers on the free tree
into the lane groups 31.4 ps. Both classes keep 4 to 9 ps over the worst.

Plan
----

At 625 ps the loss that release 1.3 showed at 709 ps does not reach the worst
path. The worst class, the slip marginalizers, is logic-bound inside the slip
gate's own group (465 ps of logic, 0.5 ps of skew), at +22.9 ps against the
grade's +23.8 ps of run 033. The grade's synthesis effort and setup margin
keep the slip cones, as in the grade, and the clock loss falls on classes with
4 to 14 ps to spare. So the plan for each class:

=============================  ===========================================  ==========================
class                          change                                       gain expected
=============================  ===========================================  ==========================
slip marginalizers             none: logic-bound, no skew to recover        0
slip evidence sums             none: word and slip gates stay as in 1.3;    up to 30 ps on this class,
                               balancing them would help this class alone   none on the worst slack
lane groups                    none, as above                               none on the worst slack
gate enables                   none: all above 40 ps                        0
hold at FF (5.4 ps, scan       the last hold repair before detailed         about 2 ps on the scan
hops in the slip node)         routing aims 8 ps instead of 6 (run 042)     hops, a few hold buffers
power                          none: 223.2 mW against 235 mW                0
=============================  ===========================================  ==========================

A gate split by its loads' regions would take a level out of the slip node's
tree and lower the insertion by about a buffer's delay, but it is an RTL change
and gains nothing that a target asks for, so it stays out of this release.

Not run here: the full sign-off, equivalence, the own checks beyond the
clock-tree check, the lockstep and the benches on the baseline.
