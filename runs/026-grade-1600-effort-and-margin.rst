026 Grade 1600: synthesis at high effort, 10 ps of setup margin before routing
==============================================================================

.. note:: The commits that this record names are not in the
   project's history; the same files landed as commits 17ebf6f to bc1fcb8,
   and run 032 repeats the build from there.

The fixes of run 025: synthesis maps harder for the logic-bound slip cones
(``SYNTH_EFFORT=high``), and setup repair at the clock tree and at global
route aims 10 ps above zero (``FLOW_SETUP_MARGIN_PS=10``) for what detailed
routing takes.

Run
---

``make route-1600 THREADS=8`` from the working tree after commit 74d5a30.

==============================  ================  ================
Figure                          run 025           this run
==============================  ================  ================
synthesized cells, area         100,962, 21,020.6 100,543, 20,921.5 um2
synthesis's own estimate        missed by 61 ps   missed by 59 ps
hold buffers, clock tree        862               1,061
setup WNS at SS, clock tree     +10.9 ps          +14.6 ps
setup WNS at SS, global route   -14.1 / +7.7 ps   -2.5 / +28.7 ps
(before / after repair)
setup WNS at SS, routed         +2.9 ps           +32.2 ps
hold WNS at FF, routed          +7.0 ps           +7.7 ps
shift hold at SS / FF, routed   not reported      +21.1 / +7.7 ps
router markers                  0                 4
cells, cell area                112,107, 17,163.1 111,520, 17,247.6 um2
==============================  ================  ================

Setup gained 29 ps, and global route now starts within 3 ps of zero instead
of 14 ps below it.

What failed
-----------

Detailed routing left four markers after its second pass, two pairs of
end-of-line keep-out faults on M2 at the pins of two scan flops in the slip
node::

    violation type: Lef58EolKeepOut
        srcs: net:_102891_ inst:u_slip.u_evidence.g_tree\[1\].group_sum\[63\]$_DFF_P_
        bbox = (65.4350, 89.4780) - (65.4640, 89.4780) on Layer M2
    violation type: Lef58EolKeepOut
        srcs: net:_007421_ inst:u_slip.word_delay\[2327\]$_DFF_P_
        bbox = (73.7510, 60.3180) - (73.7800, 60.3180) on Layer M2
    [INFO CLP-0001] Windows of 6 pitches: 4 markers left; solved, without answer, given up: [0, 12, 0]

Both are pin-access faults at single flops in the densest part of the die.
Global route left 16 tracks of overflow on 16 edges, as in every run of the
grade and in release 1.1 (16), so the faults are local. The layout is not taken
further. ``scan_en`` still met hold here by chance of placement: the port
net had no flop of its own in this run, while nothing in the flow keeps one
off it.

Fix for run 027
---------------

Sign-off's electrical check of run 024 asked for a buffer at ``scan_en``,
which switches in ``shift``. Placement now puts one (BUFx4) on the port net
once the tree is built, so the port meets one cell and no flop can hang on
the port net. The change moves placement, so the two markers' cells are
placed anew; whether the fault comes back is read from the next run.
