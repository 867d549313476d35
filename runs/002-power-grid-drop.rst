002 Power grid strength
=======================

The grid has M1 and M2 rails, M5 straps and an M8 and M9 mesh. Every via stack
up to M8 leaves metal on M7, so the M5 straps stand in the middle of the free
stretches between the reserved M7 bands, one VDD and VSS pair every 6.144 um.
The first grid used straps of 0.12 um on M5 and an M8 pitch of 10.8 um.

We estimated the static drop of the placed layout (netlist of run 001) with
``analyze_power_grid`` at SS. The power came from the Liberty views at the
timer's default activity, 288 mW, of which 140 mW was the macros' internal power
(about 7 mW each). That is about five times the 1.5 mW per two-port macro that
sign-off takes, so these figures are pessimistic at the macros. This was a
one-off session and is not part of the flow.

=============================================  =========  =========  ========================
Grid                                           VDD worst  VSS worst  worst place
=============================================  =========  =========  ========================
M5 0.12 um, M8 0.8 um every 10.8 um            12.8%      20.0%      posterior macros, north
M5 0.312 um, M8 0.8 um every 5.4 um            5.6%       6.6%       slip-node clock gate
=============================================  =========  =========  ========================

With the first grid a macro's supply pins met one narrow M5 strap each, and
that strap carried the current up to 5.4 um to the next M8 strap. The grid now
uses 0.312 um straps on M5 and halves the M8 pitch. The average drop fell from
1.2% to 0.3%. The worst place is now the slip node's clock gate, which drives
its whole gated clock net before the clock tree exists, so that figure says
little.

Not checked: drop with the sign-off power and workload, which needs the routed
layout. The limit is 3% on each rail.
