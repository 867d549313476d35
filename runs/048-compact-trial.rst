048 Release 1.5 trial: release 1.3 in the compact outline, and the plan
========================================================================

Release 1.5 is release 1.3's engine in a 2:1 outline of at most 31,250 um2
(``signoff/gateway_ldpc_low_power_compact.limits.toml``), at 709 ps and at most
225 mW at TT with the workload, so that 96 engines give back at least 0.33 mm2
of the DSP. Before any other change we placed and global-routed release 1.3's
RTL copy (``eco/*.patch`` then ``low_power/*.patch``, no new RTL) with release
1.3's settings in the outline that the derivative's one setting gives, and
measured it against release 1.3's database at each stage.

Method
------

Commit 67aaf95, ``THREADS=8``::

    make global-route-compact                     132 s from an empty folder to the global-routed database

``grades/low_power_compact.mk`` sets release 1.3's ``FLOW_SHIFT_SDC`` and
``FLOW_MACRO_LANES`` and ``FLOW_CORE_UTILIZATION=0.70``, from which
``flow/floorplan.tcl`` derives the die, the macro rows, the pins, the M7 bands
and the power grid; nothing of release 1.1's outline is typed in. Release
1.3's figures come from its build of the same flow (``build/low_power``,
rebuilt in run 045's session from commit 6b17177). Then, on both databases::

    python3 scripts/utilization.py floorplan=... place=... final=...
    make congestion-map          (flow/route_segments.tcl, scripts/congestion_map.py)
    make timing-classes CLASSES_DB=.../global_route/gateway_ldpc.odb CLASSES_ESTIMATE=global_route CLASSES_BELOW=40

The placement and global route met timing with no overflow left, so the trial
went on through detailed routing (``make route-compact``, 31 s from the
global-routed database) and sign-off's power, slack, clocks, electrical and
IR checks (``signoff run ... --only slack,clocks,electrical,power,ir -j 4``,
1,272 s)::

    PASS  power        3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    figures: power_mw=199.78 period_ns=0.709 setup_slack_ns=0.030327 hold_slack_ns=0.007805

Outline
-------

The synthesized cells and macros are release 1.3's, 13,789.4 and 7,232.0 um2
(21,021.4 um2). At 70% the core should be 30,031 um2. On the 0.54 um height
step the candidates are 123.66 um (70.57%) and 124.20 um (69.95%), and the
script takes the nearer, 124.20 um:

========================  ==============================  ==============================
figure                    release 1.3                     trial
========================  ==============================  ==============================
die                       263.52 x 131.76 um, 34,721.4    248.40 x 124.20 um, 30,851.3
core                      261.36 x 129.60 um, 33,872.3    246.24 x 122.04 um, 30,051.1
rows                      480                             452
channels north / south    29.06 / 21.57 um                25.28 / 18.55 um
LLR macros apart          12.00 um                        9.48 um
west / east pin step      0.489 / 1.849 um                0.460 / 1.740 um
M7 tracks, bands          4,118, 43 bands (33.4%)         3,881, 41 bands (33.8%)
========================  ==============================  ==============================

The die is 11.1% smaller than release 1.1's, 0.372 mm2 less for 96 engines.

Utilization by stage
--------------------

``scripts/utilization.py`` (cells with taps, fill aside, and macros against
the core's rows; in brackets the cells against the core less the macros):

==============  ================  ================
stage           release 1.3       trial
==============  ================  ================
floorplan       62.51% (52.34%)   70.43% (61.06%)
placement       70.68% (62.72%)   79.41% (72.89%)
routed          71.83% (64.18%)   80.91% (74.86%)
==============  ================  ================

The placer's own figure after legalisation was 79.6% against 70.9%. The
target density of 0.68 in ``flow/place.tcl`` lies below what the trial's free
area allows, and the placer raised it to 0.78 and 0.79 by itself (GPL-0302).

Global route
------------

The router's tables, first route before repair (usage; overflow H / V / total)::

    layer  release 1.3            trial
    M2     32.78%  1 / 0 / 1      32.71%  1 / 0 / 1
    M3     44.61%  0 / 0 / 0      44.92%  0 / 1 / 2
    M4     39.14%  0 / 0 / 0      40.24%  0 / 0 / 0
    M5     25.73%  0 / 0 / 0      26.30%  0 / 0 / 0
    M6     37.71%  0 / 0 / 0      39.43%  0 / 0 / 0
    M7     26.21%  0 / 0 / 0      27.28%  0 / 0 / 0
    total  34.85%  1 / 0 / 1      35.67%  1 / 1 / 3

After the repairs, release 1.3's incremental route ended with 3 gcell edges
over the adjusted capacity by 3 tracks (GRT-9010), and the trial's with none:
the router stored no congestion marker. The tightest area is the same in both,
(46.7, 38.8) to (49.0, 41.0) um, at 121% of what detailed routing can fill
(122% in release 1.3); 3.9% of the die is above 100% against 2.9%. The first
route's wire was 1,018,919 um against 1,146,153 um.

The congestion map (``doc/figures/congestion_compact_trial.png``, from
``make congestion-map`` on the trial's global-routed database; the segments
were kept, and the picture was drawn again from them once the database had
been rebuilt for run 050) counts the router's segments per gcell and layer
against the layer's tracks, less the macros' obstructions on M2 to M4 and the
M7 bands, before the router's margins. By region, usage of the tracks in %
and the share of gcells above 90%:

=============================  ============  ============  ============  ============  ============
region                         M3            M4            M6            all, 1.3      all, trial
=============================  ============  ============  ============  ============  ============
west: LLR banks and channel    41.3, 2.2%    39.8, 1.4%    35.3, 0.2%    28.6, 0.3%    29.6, 0.3%
north macro row                32.8, 0.3%    42.7, 0.9%    43.7, 1.4%    27.4, 0.0%    26.2, 0.0%
lane array                     44.0, 0.9%    52.5, 1.5%    44.1, 0.1%    35.2, 0.0%    36.4, 0.0%
south macro row                36.5, 0.2%    43.9, 0.9%    48.8, 1.0%    29.6, 0.0%    30.7, 0.0%
east strip                     35.0, 0.1%    34.8, 0.4%    17.7, 0.0%    22.8, 0.0%    23.9, 0.0%
=============================  ============  ============  ============  ============  ============

(M3, M4 and M6 are the trial's.) The hot gcells of the map sit in three
places: the M4 pin column on the east edge of each LLR macro (the tightest
area above lies there), the M4 pin edges of the row macros, and single
gcells of M4 in the lane array. No region's wires fill more than 37% of its
tracks on average.

Timing by path class
--------------------

Endpoints on the global-route estimates at SS, count below 0 / worst slack
in ps (those within 40 ps):

=============================  ===========  ===========
class                          release 1.3  trial
=============================  ===========  ===========
slip marginalizers             0 / 19.5     0 / 18.5
slip evidence sums             0 / 19.6     0 / 18.5
slip belief array              0 / 29.5     0 / 20.4
slip normalizer                -            0 / 24.1
lane groups                    -            0 / 25.1
clock-gate enables             -            0 / 27.3
hold at FF, worst              7.1          7.8
=============================  ===========  ===========

The shorter die lengthens nothing that binds: the worst classes are the slip
node's logic, as in release 1.3. The one gate enable within 40 ps is the LLR
bank 1 request gate, from the loader's bank state over 107 um, whose gate
sits 159 ps early on the tree; after detailed routing it is no longer within
40 ps. On sign-off's parasitics of the routed trial the worst classes are the
slip marginalizers (+30.3 ps), the evidence sums (+30.4 ps) and the belief
array (+35.8 ps), and hold at FF is +7.8 ps (sequencer), with no path into a
gate's enable within 40 ps and the worst port at ``out_ready`` (+25.9 ps hold
at SS, +9.3 ps at FF).

Power by part
-------------

``scripts/power_parts.py`` on the trial's sign-off power check, against
release 1.3's of run 039, mW:

=============================  ===========  ======
part                           release 1.3  trial
=============================  ===========  ======
SRAM macros, Liberty           106.2        106.1
registers                      39.7         39.4
clock tree, gates included     14.2         13.4
other logic                    10.6         10.3
specification's macro power    30.5         30.5
total                          201.2        199.8
=============================  ===========  ======

The shorter wires take 0.8 mW off the clock tree.

Plan
----

==================================  ================================================  ===============================
cause looked at                     change                                            gain expected
==================================  ================================================  ===============================
LLR macros' pin column, 121%        none: pin access of the macro's own pin edge,     0; detailed routing cleared
                                    the same as in releases 1.1 to 1.4                it in every release
west pins, 0.460 um step            none: the west region is at 29.6%, with 0.3%      0
                                    of its gcells above 90%
M7 bands, 41 (33.8%)                none: M7 at 27.3%, no hot gcell                   0
lane array buses, M4 at 52.5%       none: 1.5% of the gcells above 90%, no overflow   0
macro channels, 25.28 / 18.55 um    none: M6 over the south row at 48.8%              0
slip node setup, +18.5 ps at GR     none: logic-bound as in release 1.3               0
placement density 0.68              none: the placer raises it by itself, and         0
                                    legalisation added 3% of wire (2% in 1.3)
==================================  ================================================  ===============================

Every cause sits below what would overflow, and the global route ended with
none, so the derivative's layout is this flow with release 1.3's settings and
the derivative's utilization: no setting is added. The same run goes on to
GDS, the hand-off views and the whole sign-off (run 049).
