062 Release 2.1 whole sign-off, rtl pairing
===========================================

The whole sign-off of the 1.41 GHz part with ECO 1 ran with ``--record`` and
``-j 8`` on run 056's build (commit dd78002). It failed only the rtl check, as
run 061 did:

::

    FAIL  rtl          4 of 6 items passed, 1412 s
            fail outputs: 68 of 69 outputs differ from the RTL: out_last, out_valid, out_data[0], out_data[1], out_data[2] and 63 more
            fail registers: 5261 of 26440 registers' next states differ from the RTL: ...
            note: 65 registers of the RTL have no partner: u_sequencer.u_read_scheduler.ahead_slot_copy[3], ...
    SIGNOFF FAIL gateway_ldpc_eco (not signed off): 28 passed; failed: rtl

The unpaired registers were those of run 061 with the status queue's read
pointer in place of its write pointer. Run 056, on the same RTL in the earlier
outline, had paired them all, so whether the check pairs them varies with the
layout. The equiv check passed in this run, and ``make eco-equiv`` passed on
this netlist.

The ``[[retimed]]`` list went into ``signoff/gateway_ldpc.common.toml`` for
every part (commit of this run), with both pointers, and release 2.1 was
signed off again in run 064.
