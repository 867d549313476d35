049 Release 1.5: first whole sign-off, failed on the south pin order
======================================================================

The layout of run 048 (commit 7482f21's files), with its GDS and hand-off
views (``make gds-compact views-compact views-check-compact``, 110 s, views
check PASS with none of the abstract's 4,455 M7 shapes inside the 41 bands),
went to the whole sign-off with ``--record``::

    signoff run signoff/gateway_ldpc_low_power_compact.toml --record -j 4 --out build/signoff_compact_record

It took 1,979 s and ended in SIGNOFF FAIL, with 28 checks passed and one
failed::

    FAIL  frozen       1 of 2 items passed, 362 s
            fail pin_order: 3 changes: clk (was bottom edge after scan_out[7], is bottom edge after scan_in[8]),
            scan_in[8] (was bottom edge after clk, is bottom edge after scan_out[7]), scan_out[8] (was bottom
            edge after scan_in[8], is bottom edge after clk)
    figures: ... die_area_um2=30851 core_area_um2=30051 cell_area_um2=16938 wire_length_um=7.9939e+05
             power_mw=199.78 period_ns=0.709 setup_slack_ns=0.030327 hold_slack_ns=0.007805 ...

Cause
-----

``flow/floorplan.tcl`` puts ``clk`` in the middle of the free stretch of the
south edge nearest the die's middle, and spreads the 33 test pins evenly
over all the free stretches, half a micron clear of the clock. In release
1.1's outline that leaves 17 test pins (``scan_en`` to ``scan_out[7]``) west
of the clock; in the compact outline the stretches are narrower and 18 fall
west of it, so ``scan_in[8]`` came before ``clk`` (113.53 um against 117.23 um).
The west and east edges kept their order.

Fix
---

Commit after 7482f21: the floorplan counts the test pins west of the clock,
and where the count is not that of the order (17, the pins up to
``scan_out[7]``), it spreads those 17 over the stretches west of the clock and
the other 16 over those east of it. Release 1.3's floorplan DEF, rebuilt with
the new script, is byte for byte the old one, since there the count is 17. In
the compact outline ``scan_out[7]`` now stands at 114.40 um, ``clk`` at
117.23 um and ``scan_in[8]`` at 119.72 um, and the 34 south pins have release
1.1's order.

The rest of the run passed and gives the derivative's first figures, which
the new layout of run 050 replaces: setup +30.3 / +169.2 / +206.1 ps and
hold +22.4 / +12.4 / +7.8 ps at SS / TT / FF in both modes, 199.8 mW, IR drop
1.84% (12.9 mV), clock latency 302.4 ps and skew 21.6 ps at SS, 799,386 um
of wire, 110,211 routed cells; the mutant check caught 29 of 30.
