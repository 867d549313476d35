027 Grade 1600: a buffer on the scan_en port
============================================

.. note:: The commits that this record names are not in the
   project's history; the same files landed as commits 17ebf6f to bc1fcb8,
   and run 032 repeats the build from there.

The fix of runs 024 and 026: placement puts a buffer (BUFx4) on the
``scan_en`` port net once its tree is built, since ``buffer_ports`` leaves
out an input that ``func`` holds by case analysis, while ``shift`` times it.
Everything else is run 026's: synthesis at high effort, 10 ps of setup margin
before routing, the shift mode in the repair sessions. This is the layout
that goes to sign-off.

Run
---

``make route-1600 THREADS=8`` from the working tree that became commit
d7bb9df (its flow and settings are those of that commit), then ``make
gds-1600 views-1600 views-check-1600 own-checks-1600 equiv-1600`` at
``THREADS=4``. Placement was the first stage to run again; synthesis was run
026's.

==============================  ================  ================
Figure                          run 026           this run
==============================  ================  ================
hold buffers, clock tree        1,061             1,073
setup WNS at SS, clock tree     +14.6 ps          +15.2 ps
setup WNS at SS, global route   -2.5 / +28.7 ps   +5.7 / +18.3 ps
(before / after repair)
global route overflow           16 tracks         16 tracks
setup WNS at SS, routed         +32.2 ps          +17.2 ps
hold WNS at FF, routed          +7.7 ps           +7.1 ps
shift hold at SS / FF, routed   +21.1 / +7.7 ps   +22.3 / +7.1 ps
router markers                  4                 0
cells, cell area                111,520, 17,247.6 111,120, 17,054.5 um2
==============================  ================  ================

The port net now ends at one cell, ``input_scan_en8986``, and no flop hangs
on it. The two flops of run 026's markers were placed anew and routed clean.
Setup at SS came out 15 ps lower than in run 026: placement moved with the
new buffer, and the repair at global route ended at +18.3 ps against +28.7
ps. Both lie above the 10 ps that the repair aims at, and detailed routing
took 1.1 ps this time. No endpoint
in ``func`` lies within 15 ps of setup at SS (``make timing-classes
CLASSES_BELOW=15``). Hold is the closer margin: 4,249 endpoints at FF lie
within 15 ps, the worst at +7.1 ps in the lane groups, which is the flow's
6 ps hold margin kept.

Sign-off of timing and limits
-----------------------------

``signoff run signoff/gateway_ldpc_1600.toml --only slack,electrical`` on
this database::

    PASS  electrical   13 of 13 items passed, 742 s
    PASS  slack        36 of 36 items passed, 746 s
    figures: period_ns=0.625 setup_slack_ns=0.023787 hold_slack_ns=0.007627

Sign-off read setup 6.6 ps better than the flow (+23.8 against +17.2 ps), as
in run 024 (6.9 ps), and hold 0.5 ps better.

Views and own checks
--------------------

``make views-check-1600``: the models of both modes at SS, TT and FF within
3 ps of the layout (largest -0.44 ps, ``in_valid`` setup at FF), the
standalone SDC of both modes, and the abstract with 0 of its 4,677 M7 shapes
in the 43 bands: views check PASS.

``make own-checks-1600``: 8 passed, 0 failed::

    PASS   scan-shift      16 chains of 1664 to 1665 flops, 3346 shifts at 4.0 ns
    PASS   scan-capture    26637 of 26637 scan flops compared, 0 mismatches, 9 of 9 clock gates both open and closed
    PASS   reset-state     in_ready 1 after edge 5 with rst_n high, 34 of 34 output beats, 0 unlike the model's
    PASS   vt-mix          15.84% SLVT (17600 of 111120 cells), limit 32%
    PASS   register-fanout largest 32 sinks, 0 of 26637 registers over 32
    PASS   clock-tree      insertion 309.6 to 326.4 ps (mean 315.9, limit 355), skew 16.8 ps (limit 30)
    PASS   layer-latency   39 cycles at 64 lanes, limit 40, 11 runs at 0.625 ns
    PASS   floorplan-targets  21 items of scripts/check_layout.py

``make equiv-1600``: equivalence of the routed netlist with the RTL, PASS.
The grade has 26,637 scan flops against 26,706 in release 1.1: placement
made 69 fewer register copies at the grade's timing.
