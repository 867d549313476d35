011 Fixes for the first sign-off
================================

The misses of run 009 were mended in the flow, and the rebuilt layout was
judged by the checks that had failed, with ``signoff run
signoff/gateway_ldpc.toml -j 4 --only slack,electrical,clocks,ir,drc,routing,grid
--out build/signoff_check``. It is not a whole run.

Changes
-------

- ``flow/cts.tcl`` gives each SRAM a BUFx8 of its own beside its clock pins,
  fed from the net that feeds the nearest leaf buffer, and repairs design
  rules again after hold repair.
- ``flow/global_route.tcl`` repairs design rules after hold repair and mends
  hold once more.
- ``flow/power.tcl`` widens the M5 straps from 0.312 to 0.408 um, halves the
  M9 pitch to 12.288 um and limits the M5 to M8 via arrays to six rows.
- ``flow/detail_route.tcl`` keeps signal wires off M1 and routes a second
  pass where markers are left.

Results
-------

=======================================  ================  ================
Figure                                   run 009           this run
=======================================  ================  ================
router violations                        0                 0
global route overflow (reduced capacity) 33                15
setup at SS, extracted (ps)              +19.2             +20.4
hold at FF, extracted (ps)               +5.0              +6.8
cells, fill and taps aside               119,327           120,213
cell area (um2)                          17,703            17,787
hold buffers                             10,958            11,450
electrical (sign-off)                    3 of 13           13 of 13
slack (sign-off)                         36 of 36          36 of 36
=======================================  ================  ================

The whole flow from a clean build folder to the routed layout and its checks
gave the same figures again (``make ci-flow``, 488 s of wall time, which ended
at the open equivalence of run 010).

Not judged yet: clocks, ir and drc had not reported when this record was
written; a whole run with ``--record`` is the next step.
