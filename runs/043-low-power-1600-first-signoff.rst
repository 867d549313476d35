043 Release 1.4: first whole sign-off and own checks, on the baseline layout
============================================================================

The layout of run 041 was taken through GDS, views and their check
(``make views-check-1600-low-power``: PASS), then through the whole sign-off
with ``--record`` on the working tree of commit b76451e::

    signoff run signoff/gateway_ldpc_1600_low_power.toml --record -j 4 --out build/signoff_1600_low_power_record

and, beside it, the project's own checks, the lockstep, the bench with the
gates held open, the gate pulse check and ``make ci-flow-1600-low-power``.

Results
-------

The sign-off failed on one check (2,327 s)::

    PASS  mutants      2 of 2 items passed, 2287 s
          note: survivor 22 (all): ... u_check_state_1.read_pending stuck at 1
    FAIL  rtl          4 of 6 items passed, 2305 s
          fail outputs: 68 of 69 outputs differ from the RTL: out_last, out_valid, ...
          fail registers: 10745 of 26342 registers' next states differ from the RTL: ...
          note: 64 registers of the RTL have no partner: u_sequencer.u_read_scheduler.ahead_slot_copy[3], ...
          note: 549 registers of the final netlist have no partner: g_delay_line[0].u_delay_line.read_pending$_DFF_P__clone1, ...
    SIGNOFF FAIL gateway_ldpc_1600_low_power (not signed off): 28 passed; failed: rtl

Every other check passed, with run 041's figures (223.17 mW, setup +22.9 ps,
hold +5.4 ps, IR drop 2.24%, 0 DRC markers in the deck's windows). The
mutant check caught 29 of 30 mutants (96.7%), and 100% of the control
mutants. Its only survivor is 22 of run 037 (``read_pending`` stuck at 1,
equivalent at the ports), so the gate pulse bench, an extra bench from commit
7bc8eb0 on, now catches the kind of survivor 21.

The rtl check found no partner for 64 registers of the RTL, all in pairs that
the RTL keeps equal or that synthesis kept under other names
(``ahead_slot`` and ``ahead_slot_copy``, ``chunk_select``,
``own_difference_copy`` and ``new_difference_copy``, ``reload_address``,
``start_copy``, ``beat_index``, ``read_slot_copy``, ``read_pointer``), and
none for 549 register copies of the flow, so every register behind them
stayed undecided or was counted as differing. Equivalence of the same routed
netlist with the RTL through the synthesized netlist passed
(``make equiv``, within ``make ci-flow-1600-low-power``), and so did sign-off's
own ``equiv`` check of the final against the synthesized netlist.

The own checks passed but one::

    FAIL   register-fanout   largest 33 sinks (u_lane_array.g_group[6].u_lane_group.g_pair[3].restart_copy$_DFF_P_/QN), 1 of 26573 registers over 32

The register copies of placement leave each register at most 31 functional
sinks and the scan chain. The setup repair after the clock tree rebuilt a
cone behind ``restart_copy`` with one more gate on its output, which made 33.
The lockstep (11 runs), the gates-open bench (11 runs), the gate pulse check
(52 gates seen, opened and closed) and the other seven own checks passed.

Fix
---

For release 1.4 the register copies leave room for one more sink
(``FLOW_REGISTER_SINKS=30``, commit 4a1d939). A trial build with the
setting gave 0 of 26,578 registers over 32 sinks (largest 31), setup +21.7 ps
and hold +6.2 ps in the flow's own timing, and no router marker. The rows
that this run wrote to ``runs/signoff.csv`` were not kept.
