036 Low-power revision: a trial of the SRAM port gates, and the lead behind them
================================================================================

Before the revision's RTL was written, we tried the largest part of the plan
(run 034) on the flow: a gate on every SRAM port from its registered enable,
in the SRAM wrappers, with nothing else changed. The trial RTL was a patch in
``low_power/`` that did not land; the gates are those that
``low_power/clock_gates.patch`` later kept.

Bench and layout
----------------

The locked testbench passed on the trial RTL (``signoff run
signoff/gateway_ldpc_low_power.toml --only design,bench``) with release 1.1's
cycle figures::

    figures: bench_codeword_cycles=2109 bench_decode_latency_cycles=2113 bench_lanes=64 bench_layer_latency_cycles=39

The first ``make route-low-power`` (commit 05a43a2 with the trial patch) took
the 36 gates off the tree with their macros, as ``flow/cts.tcl`` then did:
each gate beside its macro, both fed from one BUFx8 at the macro. It routed
with no marker, +19.3 ps of setup at SS and +7.7 ps of hold at FF. Sign-off's
power check gave 222.49 mW against release 1.1's 258.53 mW, 140.34 mW of SRAM
power falling to 106.18 mW (``scripts/power_parts.py``)::

    posterior       7    49.48   7.07 each  read 90.6%, write 90.6%
    delay line      6    41.28   6.88 each  read 88.7%, write 88.7%
    edge signs      2     6.80   3.40 each  read 40.7%, write 44.4%
    check state     1     5.52   5.52 each  read 71.0%, write 71.0%
    slip beliefs    1     1.81   1.81 each  read 22.2%, write 22.2%
    channel LLRs    2     1.29   0.64 each  access 12.9%

That is 34.2 mW, as estimated. Each macro keeps the power of its accesses,
so the busy posterior and delay-line macros give back the least.

The lead through the gates
--------------------------

The review of the plan (``doc/design_review.rst``, L1) found that a gate
behind the macro's BUFx8 delays the SRAM clock pins by about 28 ps at FF,
and that 18 of the 19 SRAMs already take their clock from the net below the
root, so the tap search can't win the time back. The clock-tree log showed
it: ``g_posterior[6]`` reached its pins at 164.1 ps at FF, after the
registers at 158.0 ps. In the second trial each gate takes the place of the
BUFx8, sized to ICGx5 and driving its own pin, and the tap search measures
the latest pin of the macro (commit 729a528). The pins then arrive within
3 ps of release 1.1's (``g_posterior[6]`` 140.8 ps against 141.3 ps, the
delay-line pins 72 to 96 ps against 75 to 98 ps, all at FF before routing).
The route gave +21.3 ps of setup and +7.2 ps of hold with no marker, and the
power 222.34 mW.

The release 1.0 clock-tree database built with the new script is byte for
byte that of commit b4c45df, and so is the grade's (run 035).
