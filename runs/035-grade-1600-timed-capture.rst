035 Scan capture of the 1.6 GHz grade with routed delays at SS and FF
=====================================================================

Release 1.2 left one test of release 1.1 unrun on the grade: the capture test
with the delays of the routed layout, which shows that ``scan_en`` and the
test pins meet the scan flops' timing checks in simulation, not only in the
timer.

``make route-1600 views-1600`` at commit 05a43a2 from an empty build folder
(``THREADS=8``) gave the grade's routed DEF, synthesized netlist and
clock-tree database byte for byte equal to those that a clone of b4c45df
built beside it (``cmp``), so the grade is release 1.2's. The clock-tree
stage run again at commit 729a528 gave the same database. Then
``make capture-timed-1600``, which runs the capture test in the grade's copy
with an SDF of the routed database at SS and then at FF, the test pins
changing 0 ns and 1.6 ns after the mean clock arrival at the scan flops::

    capture timing: SS, clock at 26637 scan flops 296.4 ps on average, scan_en at 26646 enable pins 130.0 to 375.1 ps after the port
    scan capture timed: SS, pins 0 ns after the clock (0.2964 ns after the port edge), 0 timing violations, PASS, 2 patterns with 5 capture edges, 26637 of 26637 scan flops compared, 0 mismatches at 0 flops (0 unknown in the netlist), 0 unchecked Xs in the reference, 9 of 9 clock gates both open and closed
    scan capture timed: SS, pins 1.6 ns after the clock (1.8964 ns after the port edge), 0 timing violations, PASS, ...
    capture timing: FF, clock at 26637 scan flops 176.4 ps on average, scan_en at 26646 enable pins 73.8 to 241.1 ps after the port
    scan capture timed: FF, pins 0 ns after the clock (0.1764 ns after the port edge), 0 timing violations, PASS, ...
    scan capture timed: FF, pins 1.6 ns after the clock (1.7764 ns after the port edge), 0 timing violations, PASS, ...

Both corners pass with no timing violation, so the open item of release 1.2
is closed. The run took 13.6 minutes with four simulator threads. The
``scan_en`` tree of the grade is built by the flow (the port buffer of run
027), so its enable pins see ``scan_en`` earlier than in release 1.1, whose
ECO delay cells put the last pins 1,544.5 ps after the port at SS (run 020).
