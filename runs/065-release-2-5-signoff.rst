065 Release 2.5 whole sign-off
=================================

The whole sign-off of the compact derivative ran again with ``--record`` and
``-j 8`` on run 055's build (commit eb93b57), with the common ``[[retimed]]``
list of run 062, and passed:

::

    SIGNOFF PASS gateway_ldpc_low_power_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================================
figure                              value
==================================  ==========================================
setup at SS / TT / FF               +47.4 ps / +147.0 ps / +183.3 ps
hold at SS / TT / FF, both modes    +23.0 ps / +12.3 ps / +7.9 ps
shift setup at SS                   +1,685.9 ps
power at TT, workload               203.0 mW, an estimate
static IR drop                      1.84% (12.9 mV)
clock at the registers, SS          29.1 ps skew, 263.9 ps mean latency
outline, utilization at floorplan   248.40 x 124.20 um (30,851 um2), 70.05%
cells, synthesized / routed         99,530 / 111,463
cell area, wire                     17,153.2 um2, 829,740 um
==================================  ==========================================

With this run every part of releases 2.1 to 2.5 has passed a whole sign-off,
and ``runs/signoff.csv`` holds the rows of the five passing runs.
