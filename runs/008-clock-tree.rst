008 Clock tree and hold repair
==============================

The clock tree stage builds one tree for ``clk`` from the placed database,
with BUFx4 to BUFx12 cells, clock wires priced on M5 and skew bounded at
30 ps. The 36 clock pins of the 19 SRAMs are taken off the root net before
the tree is built and hung on the nearest leaf nets of the register tree
after it. The constraints are then read again with ``::clock_tree_built``
set, so that the port budgets count from the mean register arrival, and setup
and hold are repaired at SS and FF.

Tree
----

From ``build/logs/cts.log`` (estimated wires, SS):

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
sinks                                       26,703 registers
clock buffers                               1,328, 7 levels
latency                                     282.3 to 295.0 ps
skew of the tree                            12.7 ps (52.3 ps by the timer, derates included)
largest slew at a register                  33.6 ps
clock gates reached before the last flop    217.6 ps
SRAM clock pins                             on 20 of 669 leaf nets
``scan_en`` tree                            20 levels, largest net 69 pins
==========================================  ==========================

The nine clock gates sit high in the tree, so the builder reports that the
clock reaches them 218 ps before the last register. That is the tree's depth
below them and not skew between registers.

Hold
----

Before the tree the worst hold slack at FF was -11 ps (run 004). With the
tree it is set by the SRAM write inputs, whose Liberty asks for 50 ps of
hold, and by the scan inputs, which the previous flop's QN feeds directly:

::

    0 | 0 | 0 | 0 | +0.0% | -49.228 | -47441.528 | g_delay_line\[3\].u_delay_line.u_macro/wdata_in[45]
    [INFO RSZ-0032] Inserted 8109 hold buffers.

Repair aims at 6 ps beyond zero, for what extraction adds and for the
neighbours of a block at the top. Global route repair added 2,849 more,
mostly on the same kinds of path.

=====================  ==========  ==========  ==========  ============
Stage                  setup (ps)  hold (ps)   endpoints   hold buffers
                                               under hold
=====================  ==========  ==========  ==========  ============
after the tree         +2.3        -49.2       4,763       0
clock tree stage       +11.5       +6.0        0           8,109
global route, before   -5.9        -26.7       288         8,109
global route stage     +26.9       +6.1        0           10,958
routed, extracted      +19.2       +5.0        0           10,958
=====================  ==========  ==========  ==========  ============

The last row is ``flow/route_checks.tcl`` on the extracted layout. The hold
buffers are about 9% of the cells.
