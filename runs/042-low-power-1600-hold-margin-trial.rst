042 Release 1.4: a hold aim of 8 ps before detailed routing, not kept
=====================================================================

The baseline of run 041 ends with +5.4 ps of hold at FF in sign-off, under
the 6 ps that the flow's hold repair aims at. The closest endpoints are scan
hops in the slip node, where a flop's ``QN`` drives its neighbour's ``SI``
over 0.1 ps of wire, so hold rests on the skew between the two clock pins
alone. Global route estimated +6.2 ps there, and detailed routing took
0.5 ps of it.

Trial
-----

``flow/global_route.tcl`` took the hold margin of its repair from
``FLOW_HOLD_MARGIN_PS`` (8 ps in the trial, 6 ps otherwise), and the revision
was built again in a folder of its own with ``THREADS=8`` (163 s, from the
working tree of commit 3fa131a with that change). The flow's own figures
after detailed routing:

=====================================  ===============  ==============
figure                                 baseline (6 ps)  trial (8 ps)
=====================================  ===============  ==============
hold at FF after global route          +6.2 ps          +8.0 ps
hold at FF after detailed routing      +5.7 ps          +5.9 ps
setup at SS after detailed routing     +17.5 ps         +17.8 ps
hold buffers of the last repair        1,487 and 59     1,451 and 67
routed cells                           110,816          110,788
router markers                         0                0
=====================================  ===============  ==============

With 8 ps aimed at, detailed routing took 2.1 ps back on the same kind of
scan hop (``u_slip.u_evidence.raw[0]`` to ``u_slip.llr_pipe[1212]/SI``), so the
gain after routing was 0.2 ps. Sign-off was not run on the trial.

Decision
--------

Not kept. The change would alter a flow script that every release's stamps
hash, for 0.2 ps. Hold at FF stays at sign-off's +5.4 ps of run 041, above
zero but under the flow's aim of 6 ps, and is listed as a weakness of release
1.4.
