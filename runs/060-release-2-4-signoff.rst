060 Release 2.4 whole sign-off
=================================

The whole sign-off of the low-power revision of the grade ran with ``--record`` and ``-j 8`` on run 055's
build (commit eb93b57) and passed:

::

    SIGNOFF PASS: 29 checks passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================================
figure                              value
==================================  ==========================================
setup at SS / TT / FF               +31.4 ps / +106.4 ps / +145.6 ps
hold at SS / TT / FF, both modes    +6.9 ps / +12.4 ps / +7.3 ps
shift setup at SS                   +1,636.1 ps
power at TT, workload               226.1 mW, an estimate
static IR drop                      2.24% (15.7 mV)
clock at the registers, SS          23.7 ps skew, 309.6 ps mean latency
outline, utilization at floorplan   263.52 x 131.76 um (34,721 um2), 62.02%
cells, synthesized / routed         99,576 / 110,903
cell area, wire                     17,002.3 um2, 895,526 um
==================================  ==========================================

Its rows in ``runs/signoff.csv`` were committed with the run. The rtl check
rested 13 of 83,732 compare points on random runs, with the grade's own
``[[retimed]]`` list of release 1.4; the common list of run 062 came after.
