017 Hold repair at its cause
============================

Run 015 put the 11,540 hold cells of run 012 into classes: 7,523 on scan
inputs, 2,784 on SRAM inputs and 1,109 on functional D pins. Both large
classes had a cause in the clock tree stage, not in the library, so we
changed that stage in two places and built the layout again from the placed
database of run 012, which is unchanged.

- SRAM clocks ahead of the registers. The SRAM clock pins used to hang on a
  BUFx8 fed from the net of the nearest leaf buffer, which put them 11 to 18
  ps after their write registers at FF, while their Liberty asks for 50 ps of
  hold. Each SRAM buffer is now fed through a tap buffer from the first net
  up the tree at which the clock pins lead the mean register arrival by
  60 ps at FF. The SRAM inputs had about 320 to 430 ps of setup slack at SS
  (placement estimates on the run 012 database, and estimates, since the
  SRAM views are typical only), and the read paths gain what the write paths
  lose.
- Scan chains in clock-leaf order. Placement stitches by location, so 5,844
  links crossed from one clock gate to another, and 4,486 of them needed
  hold cells (6,424 cells), because the 5% derates act on the clock paths
  that the two flops do not share. After the tree, ``flow/scan_restitch.tcl``
  keeps each chain's flops, its first and its last, and orders the flops
  between leaf net by leaf net.

A first try hung the SRAM buffers straight onto higher nets of the tree. The
long wires then loaded those nets, the register latency at SS rose to 600 ps,
and global route failed. With a tap buffer beside each higher net's driver,
the register tree kept its arrivals (the log line
``clock tree: ... beside the leaves`` gives both).

Figures
-------

The flow was run with ``THREADS=8`` (``make route route_checks gds views
views-check``), then ``signoff run --only slack,electrical,clocks`` and
``--only placement,power,slack,routing,constrained --record`` on the routed
layout, and ``make own-checks``. Hold cells by class come from
``flow/hold_cells.tcl`` on the final database of each run.

=================================  ==================  ==================
figure                             run 012             run 017
=================================  ==================  ==================
hold cells, scan SI                7,523               725
hold cells, SRAM inputs            2,784               109
hold cells, flop D                 1,109               1,400
hold cells, other and shared       124                 114
hold cells in all                  11,540              2,348
hold cell area                     772.8 um2           150.8 um2
routed cells                       120,213             110,726
cell area                          17,786.6 um2        17,209.3 um2
utilization after routing          73.86%              72.16%
SLVT share                         8.40%               10.81%
overflowing gcell edges            15                  16
router violations                  0                   0
setup at SS, flow, extracted       +20.4 ps            +50.8 ps
hold at FF, flow, extracted        +6.8 ps             +7.3 ps
setup at SS, sign-off              +27.0 ps (run 014)  +53.2 ps
hold at FF, sign-off               +6.7 ps (run 014)   +7.1 ps
power at TT, sign-off              257.4 mW (run 014)  258.5 mW
clock tree, SS before routing      287.6 to 303.9 ps,  303.0 to 319.2 ps,
                                   16.3 ps skew        16.1 ps skew
=================================  ==================  ==================

Power hardly moved. The hold cells left switch little, and the longer scan
wires and the SRAM clock taps add about as much as they saved (sequential
power +0.7 mW, clock +0.4 mW, macros +0.6 mW, from the sign-off reports).
``runs/signoff.csv`` was renewed from the ``--record`` run for the figures
that the new layout moved: cell area -3.2%, setup slack +26.2 ps, wire length
+1.8%, power +0.5% and hold slack +0.5 ps.

The clock gates, the tree's 1,269 buffers and the scan chains' lengths are
the same as in run 012. The chains' wire grew from 83.3 to 89.0 mm, and the
links across leaf nets fell from 13,355 to 1,755. The insertion delay of the
tree rose by about 15 ps at SS. The 19 tap buffers load the upper nets of the
tree: before repair the clock reached the slip clock gate, high in the tree,
at 88.6 ps in place of 77.8 ps at SS (``report_clock_skew`` in the log). The
rise stays within the 355 ps target, and the top balances against the latency
that the views give.

SRAM clock pins at FF, from the flow's log (placement estimates), against a
mean register arrival of 161.6 ps. That mean was measured before the first
tap. By the end of the stage the taps on the root net had delayed the
registers to 169.2 ps, and the SRAMs by 1.5 to 6.7 ps, so the leads below
are 9 to 14 ps larger than the stage leaves them:

==========================  ===============  ================
SRAMs                       beside the leaf  with the tap
==========================  ===============  ================
delay line, 6               173.0 to 180.5   75.0 to 97.5
posterior, 7                179.1 to 183.5   95.3 to 141.3
check state, 3              180.3 to 183.1   76.3 to 102.5
LLR banks, 2                171.5, 176.9     91.5, 112.4
slip beliefs, 1             180.3            113.9
==========================  ===============  ================

For 18 of the 19 SRAMs the search ended at the net below the root. Posterior
macros 4 to 6 are farthest from it, and their taps get them only 20 to 42 ps
ahead in the log. On the routed layout six SRAMs lead by less than 60 ps at FF
(43.0 to 56.0 ps), and the SRAMs keep 109 hold cells between them. The lead
grows at the slower corners (82.0 to 144.9 ps at SS), so the worst write
setup is +214.9 ps at SS, and the read hold is tightest at SS (+35.9 ps),
because the SRAMs' typical-only clock-to-output does not scale with the
corner. These SRAM figures are estimates.

What is left
------------

- Flop D, 1,400 cells at 750 endpoints. Of these, 705 sit on the 256 data
  inputs of the loader (``u_loader.beat_data``), which need them at SS too.
  Their budget allows a minimum outside delay of 0 from the mean clock
  arrival, so the short path from the pin has to cover the registers' hold
  time, the 8 ps of uncertainty, the 6 ps margin and the derated clock path
  on its own. We did not break that down further. That class can only
  move with the port budget or with the top's own clock-to-output counted,
  and neither is the engine's to change. About 450 cells pad short paths
  into the slip node's registers (beliefs, word delay and LLR pipe) across
  the clock path of the slip clock gate, which the free tree does not share.
- Scan SI, 725 cells, on the 1,755 links that still cross leaf nets (556
  cells on the 799 links across clock gates) and on the 16 links from the
  ``scan_in`` ports (37 cells).
- The smallest delay cell of the kit (HB1xp67, 13.7 ps at FF) is larger than
  most deficits, so padded endpoints end about 20 ps above the margin. HB1 is
  already the cell that repair picks most (1,698 of 2,348), and the flow bars
  none of the HB cells.

The 6 ps hold margin, the 8 ps hold uncertainty and the 5% derates are
unchanged. The whole sign-off of this layout is run 018.
