040 Low-power revision: scan capture with routed delays, and CI with three flows
================================================================================

Timed capture
-------------

``make capture-timed-low-power`` at commit 1917b4a, on the build of runs 037
and 038 (the revision's routed DEF of the working build and of run 038's fresh
clone are byte for byte the same), ran the capture test with an SDF of the
revision's routed database at SS and then at FF, the test pins changing 0 ns
and 1.6 ns after the mean clock arrival at the scan flops, with the capture
test of ``low_power/capture_gates.patch``, which also compares every macro
clock pin with the RTL::

    capture timing: SS, clock at 26642 scan flops 315.2 ps on average, scan_en at 26694 enable pins 96.1 to 403.0 ps after the port
    scan capture timed: SS, pins 0 ns after the clock (0.3152 ns after the port edge), 0 timing violations, PASS, 2 patterns with 5 capture edges, 26642 of 26642 scan flops compared, 0 mismatches at 0 flops (0 unknown in the netlist), 0 unchecked Xs in the reference, 52 of 52 clock gates both open and closed, 36 of 36 macro clock pins (36 gated) as in the RTL at every capture edge
    scan capture timed: SS, pins 1.6 ns after the clock (1.9152 ns after the port edge), 0 timing violations, PASS, ...
    capture timing: FF, clock at 26642 scan flops 185.3 ps on average, scan_en at 26694 enable pins 52.9 to 263.5 ps after the port
    scan capture timed: FF, pins 0 ns after the clock (0.1853 ns after the port edge), 0 timing violations, PASS, ...
    scan capture timed: FF, pins 1.6 ns after the clock (1.7853 ns after the port edge), 0 timing violations, PASS, ...

It took 15.8 minutes with four simulator threads. The 26,694 enable pins are
the 26,642 scan flops and the 52 gates, and ``scan_en`` reaches the last of
them 0.41 ns after the port at SS.

CI
--

``.ci/run`` from a fresh clone of commit 1917b4a, with ``env -i``, an empty
HOME and ``THREADS=8``, passed in 1,247 s (20.8 minutes), with the fresh
clone's whole sign-off of run 038 running beside it. Besides the checks of
the earlier releases it ran the revision's function checks (design, bench,
coverage, mutants), the lockstep and the bench with the gates held open, and
the revision's flow through detailed routing with its early sign-off, layout
checks with the ``shift`` mode's slack, and equivalence::

    lockstep: PASS, 11 runs, 164267 edges compared, every output equal to release 1.1's
    gates open: PASS, 11 runs
    PASS  shift setup wns ss ps  1732.1 ps
    PASS  shift hold wns ss ps   19.6 ps
    PASS  shift hold wns ff ps   7.2 ps
    equivalence: PASS, .../low_power/final/gateway_ldpc.v equals the RTL through .../low_power/synth/gateway_ldpc.v

In the CI clone the routed DEF of release 1.0, that of ECO 1 and that of the
1.6 GHz grade are byte for byte those that a clone of commit b4c45df built
(``cmp``), so the flow changes of release 1.3 (the clock-tree step, the
global-route setting, the marker mend, the copies without backups) leave
releases 1.0 to 1.2 as they were.

``.ci/run`` passed again from a fresh clone of commit 97f2bb9 (documents and
run records only after 1917b4a) in 874 s (14.6 minutes) with nothing running
beside it.
