047 Release 1.4: CI with four flows, the earlier releases byte for byte, and the timed capture
==============================================================================================

CI
--

``.ci/run`` from a fresh clone of commit 6b17177, with ``env -i``, an empty
HOME and ``THREADS=8``, passed in 1,186 s (19.8 minutes), with the fresh
clone's whole sign-off of run 045 running beside it. Besides the checks of the
earlier releases it ran the lockstep, the gates-open bench and the gate pulse
check of both low-power revisions, and the four flows side by side through
detailed routing with their early sign-off, layout checks and equivalence::

    gate pulse: PASS, +test=workload, 52 gates seen, 52 opened, 52 closed, 470717 pulses checked, 0 errors   (1.3, then 1.4)
    PASS  setup wns ss ps        21.7 ps      (release 1.4's flow)
    PASS  hold wns ff ps         6.2 ps
    PASS  shift setup wns ss ps  1675.3 ps
    equivalence: PASS, /work/ci14/build/lp1600/final/gateway_ldpc.v equals the RTL through /work/ci14/build/lp1600/synth/gateway_ldpc.v

With the gate pulse bench among release 1.3's extra benches, the function
check's mutants of release 1.3 left survivor 22 alone (``read_pending`` stuck
at 1), where run 037 left 21 and 22.

Releases 1.0 to 1.3 byte for byte
---------------------------------

Commit 4a1d939 changed ``flow/register_clone.tcl``, whose content every
placement stamp takes, so every part was placed and routed again. The routed
DEFs of the CI clone, and those of release 1.0 and ECO 1 in the fresh clone of
run 045, were compared with those that the machine's cache kept from the builds of
release 1.3, which agree byte for byte with the fresh clone of run 038 and the
CI clone of run 040::

    cmp build/final/gateway_ldpc.def       (release 1.0)   same
    cmp build/eco/final/gateway_ldpc.def   (release 1.1)   same
    cmp build/g1600/final/gateway_ldpc.def (release 1.2)   same
    cmp build/low_power/final/gateway_ldpc.def (1.3)       same

and release 1.4's routed DEF of the CI clone and of run 045 equal run 044's.

Timed capture
-------------

``make capture-timed-1600-low-power`` on the working build of run 044, whose
routed DEF equals run 045's, ran the capture test with an SDF of the
revision's routed database at SS and then at FF, the test pins changing 0 ns
and 1.6 ns after the mean clock arrival at the scan flops (707 s with four
simulator threads)::

    capture timing: SS, clock at 26578 scan flops 284.3 ps on average, scan_en at 26630 enable pins 166.5 to 544.9 ps after the port
    scan capture timed: SS, pins 0 ns after the clock (0.2843 ns after the port edge), 0 timing violations, PASS, 2 patterns with 5 capture edges, 26578 of 26578 scan flops compared, ...
    scan capture timed: PASS, SS at 0 1.6 ns
    capture timing: FF, clock at 26578 scan flops 166.8 ps on average, scan_en at 26630 enable pins 94.1 to 326.1 ps after the port
    scan capture timed: PASS, FF at 0 1.6 ns

``scan_en`` reaches the last of its 26,630 enable pins (26,578 scan flops and
52 gates) 0.55 ns after the port at SS, against 0.41 ns in release 1.3.
