009 First whole sign-off
========================

The routed layout of runs 006 to 008 went through ``signoff run
signoff/gateway_ldpc.toml -j 4 --out build/signoff_full``, which took 48.8
minutes of wall time with ``patience = 2``. The configuration's [files] are
unchanged: ``build/synth/gateway_ldpc.v``, ``build/final/gateway_ldpc.def`` and
``build/final/gateway_ldpc.gds``. The GDS is merged by ``flow/gds.py`` in
KLayout. The three SRAM masters have no layout in the kit, so their cells stay
empty in it, and sign-off draws them as black boxes from their LEF pins.

A first start stopped at once in rtl, structure, crossings and equiv, since
the register copies of run 003 gave a cell and a wire the same name, which the
netlist reader refuses:

::

    ERROR: Cannot add cell `\g_delay_line[0].u_delay_line.read_pending$_DFF_P__clone1'
    because a signal with the same name was already created

``flow/register_clone.tcl`` now names a copy's output net ``NAME_cloneN_qn``
and its inverter ``..._inverter``, and the whole run was started again on the
rebuilt layout.

Results
-------

::

    FAIL  electrical   3 of 13 items passed, 955 s
            fail slew/func/SS: 8 pins over; worst hold20748/Y 0.5291 ns (at most 0.32)
            fail capacitance/func/SS: 7 pins over; worst hold20748/Y 27.44 fF (at most 23.04)
    FAIL  clocks       8 of 10 items passed, 2153 s
            fail slew/func/TT: 87.647 ps (at most 60), g_delay_line[3].u_delay_line.write_enable_q$_DFF_P_/CLK; 337 of 26706 pins over
    FAIL  ir           0 of 2 items passed, 2306 s
            fail drop/VDD: 3.1751 % (at most 3), 22.2 mV at g_delay_line[1].u_delay_line.u_macro (98.444, 15.024)
            fail drop/VSS: 3.1674 % (at most 3), 22.2 mV at g_delay_line[2].u_delay_line.u_macro (136.738, 15.024)
    FAIL  drc          3 of 5 items passed, 2650 s
            fail rule/M6.W.2: 405 of 'Max. vertical width of M6 : 640nm' at (236.94, 67.88) ...
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (205.82, 94.09)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL gateway_ldpc (not signed off): 24 passed; failed: ir, drc, clocks, electrical, record

Every other check passed, among them slack (setup +26.6 ps at SS, hold
+4.0 ps at FF, both modes), equiv, lvs, routing, grid, gatesim, power
(256.6 mW), mutants and goals.

Causes
------

=================  ===========================================================
Item               Cause
=================  ===========================================================
electrical         Weak hold cells (HB1xp67) placed by the last hold repair
                   drive up to 27 fF of wire to SRAM write inputs, and no
                   design repair followed them.
clocks             Two SRAM clock pins of 25 fF each hang on a leaf net of the
                   register tree, which slows the edge of that leaf's 15 to 20
                   registers to 88 ps at TT.
ir                 The SRAMs draw 1.5 mW each at one place. The worst, in the
                   south band, sit under one 0.312 um M5 pair and 12 um from
                   the nearest M9 strap. Standard cells reach 1.2% at most.
drc M6.W.2         Each M5 to M8 via stack left an M6 landing as tall as the
                   0.8 um M8 strap, and M6 may be 0.64 um tall at most.
drc V0.M1.AUX.3    One marker where a signal wire ran on M1 beside a cell.
record             ``runs/signoff.csv`` gets its row from a run with
                   ``--record``, which this one was not.
=================  ===========================================================

Fixes since
-----------

The flow now repairs design rules again after each hold repair, gives each
SRAM a clock buffer of its own fed beside a leaf buffer of the register tree,
widens the M5 straps to 0.408 um and halves the M9 pitch, limits the M5 to M8
via arrays to six rows so that the M6 landing is 0.444 um tall, and keeps
signal wires off M1 (the router uses M1 only to reach pins). The rebuilt
layout routes with no marker, at +20.4 ps setup and +6.8 ps hold on the
extracted wires of ``flow/route_checks.tcl``. Run 011 has its check.
