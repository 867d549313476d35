037 Low-power revision: first implementation, and its whole sign-off with --record
==================================================================================

The revision's RTL (``low_power/clock_gates.patch``, 43 new gates) was taken
through the flow twice, then signed off on the second layout.

Two routes
----------

``make route-low-power`` with ``THREADS=8``:

=======================  ========================  ========================
figure                   route 1 (commit d3b60ab)  route 2 (commit 6ae01fa)
=======================  ========================  ========================
global-route margins     release 1.1's             ``FLOW_MACRO_LANES``
overflow after repair    8 edges                   3 edges
setup WNS at SS, routed  +23.1 ps                  +19.1 ps
hold WNS at FF, routed   +7.2 ps                   +7.2 ps
shift hold at SS / FF    +13.7 / +7.2 ps           +19.6 / +7.2 ps
router markers           0                         0
cells, cell area         110,267, 16,925.5 um2     110,323, 16,945.1 um2
power at TT (sign-off)   201.1 mW                  201.2 mW
=======================  ========================  ========================

Both take the memory gates off the tree in place of the SRAM buffers (run
036). The new register gates put about 7,000 flops behind gates, and the tree
builder balances the free tree against them, so the mean register arrival at
FF rose from 158.3 ps to 176.6 ps before routing. The SRAM taps followed it:
every memory clock pin reached 95 to 138 ps at FF, 39 to 82 ps ahead of the
registers. Equivalence of route 1's netlist with the revision's RTL passed
(``make equiv-low-power``, 34 s). Route 2, with the global-route setting of run
034, went on to sign-off.

Whole sign-off
--------------

``make gds views views-check`` in the revision's copy (views check: PASS, the
models of both modes within 3.0 ps of the layout at SS, TT and FF, none of
4,836 abstract M7 shapes in the bands), then ``signoff run
signoff/gateway_ldpc_low_power.toml --record -j 4 --out
build/signoff_low_power_record`` with the working tree of commit 402afeb, 2,671 s with the own
checks and equivalence::

    PASS  frozen       4 of 4 items passed, 402 s
    PASS  slack        36 of 36 items passed, 684 s
    PASS  power        3 of 3 items passed, 890 s
    PASS  ir           2 of 2 items passed, 1837 s
    PASS  routing      6 of 6 items passed, 1967 s
    PASS  gatesim      22 of 22 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 2316 s
    PASS  mutants      2 of 2 items passed, 2472 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gateway_ldpc_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power 201.19 mW at TT, 57.3 mW (22%) below release 1.1 and 23.8 mW under the
limit of 225 mW. Setup +27.5 / +123.9 / +171.1 ps and hold +21.7 / +12.4 /
+7.1 ps at SS / TT / FF in both modes, static drop 2.02% (14.1 mV), clock
skew 25.6 ps and latency 308.6 ps at SS. The own checks passed (8 of 8: scan
shift through 16 chains of 1,665 to 1,666 flops, scan capture with 52 of 52
gates open and closed, reset state, SLVT 8.44%, register fanout 32, clock tree
skew 14.9 ps and insertion 329.8 to 344.8 ps at SS against 355 ps, layer
latency 39, floorplan targets), and so did equivalence.

The mutant check left three survivors, all in the new gates' surroundings:

- survivor 9, ``write_enable_q`` stuck at 1 at the write-enable pin of
  ``g_posterior[6]``. Behind its gate the macro sees an edge only when the
  register is 1, so the pin's value never matters while ``scan_en`` is 0. The
  bench with the gates held open at random (``make gates-open-low-power``, an
  extra bench of the configuration from commit 1486868 on) catches it.
- survivor 21, ``scan_en`` inverted at the test enable of ``g_delay_line[3]``'s
  write gate. The gate is then always open in function, and the macro's own
  write enable keeps every write as it was, so no test at the ports can see
  it. It changes power alone.
- survivor 22, ``u_check_state_1.read_pending`` stuck at 1. The output
  register then loads in every cycle, but the macro's word changes only at a
  read edge, and the lanes read the register only in the cycle after a read,
  so the outputs stay the same. This is the survivor that release 1.1 lists.

Not run here: the timed capture test, which run 038 covers on the fresh
clone's build.
