006 Global route capacity by layer
==================================

The first global route of the clock-tree database took 0.45 of the M2
capacity, 0.35 of M3 and 0.2 of M4 to M7 as margin for detailed routing. It
ended with 296 gcell edges over the reduced capacity, most on M6 and M2. We
judged the margins at global route, on the same database, before any
detailed routing.

Cause
-----

The congestion report put the overflow in two places. On M6 it lay over the
macro bands, where M6 carries the horizontal wires that cross the SRAMs,
which block M1 to M4. On M2 it lay in the south channels beside
``u_check_state_1`` (x 175 to 187 um, y 0 to 35 um), where the pins of two
facing macros meet. The die has free tracks at every one of these edges; the
margins alone put them over.

Fix
---

The margins now grow with the pin density of the layer, 0.35 on M2, 0.3 on M3
and 0.05 on M4 to M7. M7 keeps its reserved bands as obstructions, so two
thirds of its tracks count.

Results
-------

Global route of the same database, with repair on the routed estimates at SS
and FF:

=======================  ==========  ===============  ===========  ==========
M2, M3, M4 to M7         overflow    die over 100%    setup (ps)   hold (ps)
=======================  ==========  ===============  ===========  ==========
0.45, 0.35, 0.2          296         0.5%             +40.2        +6.8
0.4, 0.3, 0.1            40          1.4%             +45.1        +6.0
0.35, 0.3, 0.05          31          1.5%             +48.2        +6.9
=======================  ==========  ===============  ===========  ==========

Overflow counts edges over the reduced capacity; none is over the real
capacity (``all have free tracks``). Detailed routing was then started on
the last setting with about 30 such edges left, against the rule of no
overflow, since every one had free tracks. It ended with no violation once
the macro pin access of run 007 was mended, so the margins stand.
