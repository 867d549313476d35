005 Placement of the committed RTL
==================================

Run 004 placed a working tree that was still changing. This run is the same
flow on the RTL of commit 00e7985 (synthesis input stamp ``c8f28912``), with
``make report check``, so that the README's figures come from a commit.

=================================  ==================================
figure                             value
=================================  ==================================
die                                263.52 x 131.76 um
utilization at the floorplan       62.14% (cells and macros)
placed cells                       106,718, of which 8.24% SLVT
registers                          26,703, all scan flops, 16 chains of 1,668 to 1,669
setup WNS and TNS at SS            +25.4 ps, 0 ps
hold WNS at FF                     -13.5 ps (ideal clock, before repair)
most sinks of a register           32
own layout check                   PASS, 20 of 20
=================================  ==================================

The worst setup paths are those of run 004, in the slip node's marginalizers
and evidence sums. Nothing was changed after this run; the clock tree stage
takes the hold misses.
