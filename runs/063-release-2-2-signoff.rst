063 Release 2.2 whole sign-off
=================================

The whole sign-off of the 1.6 GHz grade ran with ``--record`` and ``-j 8`` on run 055's build (commit eb93b57)
and passed:

::

    SIGNOFF PASS: 29 checks passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================================
figure                              value
==================================  ==========================================
setup at SS / TT / FF               +23.5 ps / +100.5 ps / +141.0 ps
hold at SS / TT / FF, both modes    +17.5 ps / +10.3 ps / +6.1 ps
shift setup at SS                   +1,845.1 ps
power at TT, workload               288.3 mW, an estimate
static IR drop                      2.45% (17.1 mV)
clock at the registers, SS          20.9 ps skew, 287.8 ps mean latency
outline, utilization at floorplan   263.52 x 131.76 um (34,721 um2), 62.07%
cells, synthesized / routed         99,788 / 110,624
cell area, wire                     16,982.9 um2, 841,661 um
==================================  ==========================================

Its rows in ``runs/signoff.csv`` were committed after runs 064 and 065. Two
earlier starts of this sign-off were stopped and are not counted. The first
read release 2.1's routed DEF while that was being rebuilt, so its ``[frozen]``
check compared the grade with the discarded 264.60 x 132.30 um outline and
failed on the pins and outline. The second was refused because the stopped run
still held its output folder. The rtl check rested 10 of 83,684 compare points
on random runs.
