025 Grade 1600: the shift mode in the repair sessions
======================================================

Fix of run 024's ``scan_en`` hold miss in the flow itself: the clock-tree and
global-route sessions read the ``shift`` constraints of release 1.1
(``scan_en`` timed) as a second mode, with scenes at SS and FF, so that hold
repair pads ``scan_en`` as it pads every functional path.

Run
---

``make route-1600 THREADS=8``: the grade in its own copy of the project with
release 1.1's patches (``grades/grades.mk``), so that its ``shift.sdc`` is
release 1.1's, and ``FLOW_SHIFT_SDC=constraints/shift.sdc``. Before it, a
test on run 024's clock-tree database showed the mechanism: with the
``shift`` scenes loaded, one ``repair_timing -hold`` took the shift mode from
-57.2 ps at SS and -36.3 ps at FF to +21.2 and +6.6 ps with 9 buffers, and
left ``func`` setup and hold as they were.

==============================  ================  ================
Figure                          run 024           this run
==============================  ================  ================
hold buffers, clock tree        not kept          862
setup WNS at SS, clock tree     +11.5 ps          +10.9 ps
setup WNS at SS, global route   -5.2 / +9.1 ps    -14.1 / +7.7 ps
(before / after repair)
setup WNS at SS, routed         +9.7 ps           +2.9 ps
hold WNS at FF, routed          +7.4 ps           +7.0 ps
router markers                  0                 0
cells, cell area                112,030, 17,234.5 112,107, 17,163.1 um2
==============================  ================  ================

Endpoints within 15 ps of setup at SS, by class (``make timing-classes
CLASSES_BELOW=15``; no endpoint below 0 at any corner in ``func``)::

    class                 setup ss   worst path: logic / wire / skew, gates
    slip evidence sums    81 / 2.9   474.4 / 18.6 / -33.0, 13 gates, 14 um
    slip marginalizers    17 / 6.4   464.2 / 29.3 / -9.3, 13 gates, 16 um
    slip belief array     9 / 11.5   326.6 / 75.2 / -25.4, 14 gates, 103 um
    slip normalizer       5 / 13.2   398.4 / 60.6 / -20.9, 17 gates, 82 um

Ports kept 16.2 ps (``out_ready``) and more at SS.

Diagnosis
---------

Setup lost 6.8 ps to run 024, most of it at global route, where the repair
started from -14.1 ps and stopped at +7.7 ps; detailed routing took another
4.8 ps. The repairs aimed at 0 ps, so whatever routing took came straight off
the end result. The worst class is still the slip evidence sums, logic-bound
(474 ps of 625 in 13 gates) and with 33 ps of clock skew against them.
Synthesis reported the clock missed by 9.7% by its own estimate and offered
high effort for about 3% of the period (FLOW-044 in its log).

Fixes for run 026
-----------------

- Synthesis at high effort (``SYNTH_EFFORT=high``) for the logic-bound slip
  cones.
- Setup repair at the clock tree and global route aims 10 ps above zero
  (``FLOW_SETUP_MARGIN_PS=10``), for the 5 to 7 ps that routing took in runs
  024 and 025.
