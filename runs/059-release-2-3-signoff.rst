059 Release 2.3 whole sign-off
=================================

The whole sign-off of the low-power revision ran with ``--record`` and ``-j 8`` on run 055's
build (commit eb93b57) and passed:

::

    SIGNOFF PASS: 29 checks passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================================
figure                              value
==================================  ==========================================
setup at SS / TT / FF               +29.7 ps / +150.5 ps / +186.7 ps
hold at SS / TT / FF, both modes    +23.0 ps / +12.3 ps / +7.2 ps
shift setup at SS                   +1,309.0 ps
power at TT, workload               202.8 mW, an estimate
static IR drop                      2.01% (14.1 mV)
clock at the registers, SS          27.1 ps skew, 275.9 ps mean latency
outline, utilization at floorplan   263.52 x 131.76 um (34,721 um2), 62.15%
cells, synthesized / routed         99,530 / 112,028
cell area, wire                     17,013.8 um2, 899,375 um
==================================  ==========================================

Its rows in ``runs/signoff.csv`` were committed with the run. The common
configuration gained the rtl check's ``[[retimed]]`` list after this run (run
062); this run paired those registers without it and rested 9 of 83,897 compare
points on random runs.
