064 Release 2.1 whole sign-off
=================================

The whole sign-off of the 1.41 GHz part with ECO 1 ran again with ``--record``
and ``-j 8`` on run 056's build (commit dd78002), with the common ``[[retimed]]``
list of run 062, and passed:

::

    SIGNOFF PASS gateway_ldpc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================================
figure                              value
==================================  ==========================================
setup at SS / TT / FF               +21.2 ps / +174.8 ps / +206.9 ps
hold at SS / TT / FF, both modes    +11.9 ps / +9.9 ps / +2.4 ps
shift setup at SS                   +311.3 ps
power at TT, workload               257.4 mW, an estimate
static IR drop                      2.20% (15.4 mV)
clock at the registers, SS          19.1 ps skew, 291.6 ps mean latency
outline, utilization at floorplan   263.52 x 131.76 um (34,721 um2), 62.43%
cells, synthesized / routed         100,620 / 111,368
cell area, wire                     17,104.0 um2, 838,418 um
==================================  ==========================================

Against release 1.1 (run 022), setup at SS falls from +53.2 ps to +21.2 ps and
hold at FF from +7.1 ps to +2.4 ps, beyond the 8 ps of hold uncertainty, while
the flow's own route checks had given +7.1 ps; power is 257.4 mW against
258.5 mW. The rtl check rested 10 of 84,173 compare points on random runs, and
the mutants left one survivor, the two-port wrapper's read register held
enabled, as before.
