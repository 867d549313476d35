061 Release 2.5 whole sign-off, rtl pairing
===========================================

The whole sign-off of the compact derivative ran with ``--record`` and ``-j 8``
on run 055's build (commit eb93b57). It failed one check:

::

    FAIL  rtl          4 of 6 items passed, 1718 s
            fail outputs: 68 of 69 outputs differ from the RTL: out_last, out_valid, out_data[0], out_data[1], out_data[2] and 63 more
            fail registers: 10780 of 26370 registers' next states differ from the RTL: u_sequencer.u_read_scheduler.issue_column[0], ...
            note: 71 registers of the RTL have no partner: u_sequencer.u_read_scheduler.ahead_slot_copy[3], ...
    SIGNOFF FAIL gateway_ldpc_low_power_compact (not signed off): 28 passed; failed: rtl

In the same run the equiv check passed, and the project's equivalence proof had
passed on the same routed netlist (run 057). The registers without a partner
are the read scheduler's ``ahead_slot`` and its copy, the packer's beat index,
read-slot copy, status-queue write pointer and chunk select, and the slip
unit's difference copies, reload address, start copy and word count: nearly
release 1.4's ``[[retimed]]`` list, which synthesis of the clock-gated RTL at
the grade's effort gave for the same reason. Everything behind them then
differs in the check's pairing.

The list went first into the derivative's configuration and then, after run
062 showed the same on release 2.1, into the common one. The derivative was
signed off again in run 065.
