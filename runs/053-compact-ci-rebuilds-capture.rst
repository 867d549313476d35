053 Release 1.5: CI with five flows, the earlier releases byte for byte, and the timed capture
===============================================================================================

CI
--

``.ci/run`` from a fresh clone of commit 279057c, with ``env -i``, an empty
HOME and ``THREADS=8``, passed in 1,393 s (23.2 minutes), with the whole
sign-off of run 050 running beside it. Besides the checks of the earlier
releases it ran the five flows side by side through detailed routing
(``make -j 5 ci-flow ci-flow-1600 ci-flow-low-power ci-flow-1600-low-power
ci-flow-compact``), each with its early sign-off, layout checks and
equivalence. The derivative's part::

    PASS  utilization            70.43% of the core at the floorplan (target 70% within 1)
    PASS  M7 reservation         1312 of 3881 M7 tracks (33.8%) under 41 full-height bands every 6.128 to 6.144 um
    PASS  router violations      0
    PASS  setup wns ss ps        23.3 ps
    PASS  hold wns ff ps         7.8 ps
    PASS  shift setup wns ss ps  1359.7 ps
    layout check: PASS (build/compact/floorplan/gateway_ldpc.def, build/compact/place/gateway_ldpc.def)
    equivalence: PASS, .../ci15_build/compact/final/gateway_ldpc.v equals the RTL through .../ci15_build/compact/synth/gateway_ldpc.v

The derivative's RTL copy is release 1.3's, whose lockstep against release
1.1 (11 runs, 164,267 edges, every output equal), gates-open bench (11 runs)
and gate pulse check (52 gates opened and closed, 470,717 pulses, 0 errors)
CI ran as before.

Releases 1.0 to 1.4 byte for byte
---------------------------------

Commits 67aaf95 and 5aba9b1 changed ``flow/floorplan.tcl``, whose content
every floorplan stamp takes, so every part was laid out again from its
floorplan. The routed DEFs of the CI clone were compared with those that the
machine's cache kept from the builds of runs 038 to 047 (releases 1.0 to 1.3
as in run 047, release 1.4 from run 044's build)::

    cmp build/final/gateway_ldpc.def           (release 1.0)   same
    cmp build/eco/final/gateway_ldpc.def       (release 1.1)   same
    cmp build/g1600/final/gateway_ldpc.def     (release 1.2)   same
    cmp build/low_power/final/gateway_ldpc.def (release 1.3)   same
    cmp build/lp1600/final/gateway_ldpc.def    (release 1.4)   same

and release 1.5's routed DEF of the CI clone and of the fresh clone of run 051
equal run 050's.

Timed capture
-------------

``make capture-timed-compact`` on the working build of run 050 ran the capture
test with an SDF of the derivative's routed database at SS and then at FF, the
test pins changing 0 ns and 1.6 ns after the mean clock arrival at the scan
flops (783 s with four simulator threads)::

    capture timing: SS, clock at 26642 scan flops 287.9 ps on average, scan_en at 26694 enable pins 111.7 to 888.9 ps after the port
    scan capture timed: PASS, SS at 0 1.6 ns
    capture timing: FF, clock at 26642 scan flops 169.0 ps on average, scan_en at 26694 enable pins 64.0 to 573.5 ps after the port
    scan capture timed: PASS, FF at 0 1.6 ns

Each of the four runs compared all 26,642 scan flops with no mismatch and
saw all 52 gates open and closed. ``scan_en`` reaches the last of its 26,694
enable pins 0.89 ns after the port at SS, against 0.41 ns in release 1.3, and
within the 1.6 ns that the ``shift`` mode allows; its tree in the derivative
was not looked into further. The ``shift`` setup slack falls to match
(+1,368.2 ps against +1,732.7 ps in sign-off).
