024 Grade 1600: the flow at 625 ps from synthesis on
=====================================================

First attempt of the plan in run 023: the 1.41 GHz part's scripts with the
grade's period and port budgets from synthesis on, the same floorplan, pins
and macro placement, nothing else changed.

Run
---

``make GRADE=1600 THREADS=8 route route_checks`` from the working tree of
commit b89bfe6 with ``constraints/func.sdc`` reading the period and budgets as
variables (``CLOCK_PERIOD_PS=625 DATA_INPUT_PS=252 DATA_OUTPUT_PS=283
READY_PS=313``), in ``build/g1600``. Synthesis to routing took 4 minutes.

==============================  ================  ================
Figure                          release 1.1       this run
                                at 625 ps (023)
==============================  ================  ================
synthesized cells, area         99,321, 20,914.8  100,962, 21,020.6 um2
setup WNS at SS, clock tree     -                 +11.5 ps
setup WNS at SS, global route   -                 +9.1 ps
setup WNS at SS, routed         -27.9 ps          +9.7 ps
hold WNS at FF, routed          +7.1 ps           +7.4 ps
router markers                  0                 0
cells, cell area                110,728, 17,209.5 112,030, 17,234.5 um2
==============================  ================  ================

Routed figures are the flow's own (``flow/route_checks.tcl``, extracted
wires). Every class of run 023 closed: no endpoint misses setup or hold in
``func`` at SS, TT or FF (``make timing-classes``: setup +9.7 ps at SS,
+106.9 at TT, +140.9 at FF; hold +22.2, +13.1, +7.4). Synthesis at 625 ps
mapped the slip node's sums and the lane updates for the grade's period,
which the 1.41 GHz netlist never was.

What failed
-----------

The grade has no ECO, so its shift mode times ``scan_en`` as release 1.1
does. Timed with that ``shift.sdc`` the run missed hold from ``scan_en``::

    Endpoints below 0 by class: count / worst slack in ps
    class              setup ss  setup tt  setup ff  hold ss    hold tt    hold ff
    port: test inputs  0         0         0         1 / -52.4  1 / -42.4  3 / -33.4

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_loader.beat_data[252]$_DFF_P_
       0.0  270.6 v input external delay
       7.0  277.6 v scan_en (in)
       0.3  277.9 v u_loader.beat_data[252]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
     312.2  320.2   clock network delay, uncertainty
      10.1  330.3   library hold time
             -52.4  slack (VIOLATED)

It is the fault that ECO 1 mended on the 1.0 database: one scan flop on the
port net itself, beside the roots of the ``scan_en`` tree. A sign-off run
(``--only slack,electrical``) on this database agreed and found a second
fault of the same origin::

    FAIL  slack        33 of 36 items passed, 799 s
        fail hold/shift/SS: -0.051895 ns (at least 0), scan_en to u_loader.beat_data[252]$_DFF_P_/SE
        fail hold/shift/TT: -0.042602 ns (at least 0), scan_en to u_loader.beat_data[252]$_DFF_P_/SE
        fail hold/shift/FF: -0.033285 ns (at least 0), scan_en to u_loader.beat_data[252]$_DFF_P_/SE; 4 of 81976 endpoints miss
    FAIL  electrical   12 of 13 items passed, 793 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    figures: period_ns=0.625 setup_slack_ns=0.016625 hold_slack_ns=-0.051895

Sign-off read setup 6.9 ps better than the flow (+16.6 against +9.7 ps).

Diagnosis and fixes
-------------------

- The flow's repairs time ``func`` alone, where ``scan_en`` is held at 0, so
  nothing pads the port net. Fix (run 025): the repair sessions of the clock
  tree and global route read the ``shift`` constraints as a second mode, with
  scenes at SS and FF (``add_shift_mode`` in ``flow/views.tcl``, set by the
  grade's ``FLOW_SHIFT_SDC``).
- ``buffer_ports`` leaves out inputs under case analysis, and ``func`` holds
  ``scan_en`` at 0, so the port meets the tree and a flop directly. In
  ``shift`` the port switches, and sign-off asks for a buffer. Fix (run 027):
  placement puts a buffer on the port net after the tree is built.
