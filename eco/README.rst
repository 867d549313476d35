ECO 1: scan_en timed through the handover
=========================================

Release 1.1 is release 1.0 with one change after freeze. In 1.0 both modes
held ``scan_en`` by case analysis, so its paths from the port to the 26,706
scan-enable pins and the nine clock-gate test enables were timed in neither
mode, and the interface asked that ``scan_en`` change only with the clock
stopped. A fall of ``scan_en`` just after a shift edge missed hold by 62.8 ps
at SS and 41.6 ps at FF, at the one scan flop (``u_slip.llr_pipe[571]``) that
hangs on the port net beside the root buffer of the ``scan_en`` tree.

The ECO times ``scan_en`` in the ``shift`` mode like the other test pins and
puts two delay cells (``HB4xp67_ASAP7_75t_L``) between the port and both of
its loads, so that the delay serves every sink of the tree at once. The RTL,
the constraints and the flow scripts of 1.0 are unchanged, and make still
builds the 1.0 database from them.

Files
-----

==================================  ======================================================
File                                Content
==================================  ======================================================
``eco/shift_sdc.patch``             ``constraints/shift.sdc`` without the case setting of ``scan_en``
``eco/views_scan_en.patch``         shift-mode timing models, and ``scan_en`` among the ports that ``make views-check`` compares in both modes
``eco/scan_capture.patch``          the scan capture test, without and with the routed delays, and its make targets
``eco/scan_en_delay.tcl``           the ECO stage on the routed 1.0 database
``eco/eco.mk``                      make targets of the ECO, included by the Makefile
``signoff/gateway_ldpc_eco.toml``   sign-off of the ECO, with its ``[frozen]`` table and goals
==================================  ======================================================

Make applies the patches to a copy of the scripts, constraints and tests in
``build/eco/source``. The ECO stage reads the patched ``shift.sdc`` from there,
and every step after it (route checks, GDS, views, views check, own checks,
equivalence) runs the patched Makefile in that copy on the ECO's own build
folder ``build/eco``.

==========================  ============================================================
Target                      What it does
==========================  ============================================================
``make eco``                the ECO stage, from ``build/final/gateway_ldpc.odb``
``make eco-route-checks``   checks of the ECO's routed layout, with its extracted slack
``make eco-gds``            GDS of the ECO's layout
``make eco-views``          hand-off views from the ECO's database
``make eco-views-check``    both modes' views against the ECO's extracted layout
``make eco-own-checks``     the project's own checks on the ECO, scan capture included
``make eco-equiv``          equivalence of the ECO's netlist with the RTL
``make eco-capture-timed``  scan capture with an SDF of the ECO's layout at ``CAPTURE_CORNER``
``make eco-early``          early sign-off of the ECO's layout
``make signoff``            release 1.0 through routing, the ECO, all of the above but the timed capture, and the whole sign-off
==========================  ============================================================

The stage locks every cell of 1.0 while it legalizes the two new cells into
sites that the fillers left, puts the fillers back, and routes the three nets
it touched incrementally. ``signoff/gateway_ldpc_eco.toml`` keeps ports, pins,
pin order, outline, clock tree, logic and placement frozen against the routed
1.0 DEF. The netlist and the base layers are left out because the two cells
are new, and no layer is held, because the router rewires the ``scan_en`` net.
