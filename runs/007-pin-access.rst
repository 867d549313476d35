007 Pin access at the ports and the SRAMs
=========================================

The first detailed route stopped with 408 violations, because the count no
longer fell. Two kinds of pin made nearly all of them.

Cause
-----

The port pins were drawn 0.1 um square. The kit allows only a few widths on
each layer (a width table: 0.024, 0.12 um and up on M4 and M5, 0.032, 0.16 um
and up on M6), so every M4, M5 and M6 port broke it:

::

    violation type: Width Table
        srcs: net:in_data[255]
        bbox = (0.0000, 2.2660) - (0.1000, 2.3660) on Layer M4

With the ports drawn at their layer's narrowest width, the next route was
left with about 300 violations, all at the pins of ``u_check_state_0`` and
``u_check_state_1``. These are the two ``fakeregfile_128x64`` that face
another macro across a channel. Their pins are 24 nm squares on M4, 0.1 um
from an M4 blockage that covers the rest of the macro. A via from an M5 track
over the macro stretches its M4 landing 11 nm past the pin, towards the
blockage, and the wide-metal spacing of 72 nm is then broken:

::

    violation type: Metal Spacing
        srcs: net:_027471_ inst:u_check_state_2.u_macro
        bbox = (225.8120, 1.1520) - (225.8770, 1.1760) on Layer M4

We first moved every band macro east by less than a track, so that an M5
track ran through the middle of its pins. That put all three check-state
macros at fault, since the router then always chose the track over the pin.

Fix
---

The floorplan draws the port pins 0.024 um wide on M4 and M5 and 0.032 um on
M6, 0.1 um deep. The global route stage covers the 0.1 um strip between each
macro's pin edge and its blockage with an M5 obstruction, so that the vias
stand on tracks just outside the macro and reach the pins along M4. The
detailed route stage removes these obstructions before it writes the layout,
because five supply straps cross them. The macros keep their places.

Results
-------

========================================  ==========  =====================================
Layout                                    violations  where
========================================  ==========  =====================================
0.1 um port pins                          408         330 width table at ports, 31 M1 corner
ports at their width                      about 300   M4 at two check-state macros (stopped)
macros moved onto M5 tracks               1,275       M4 at all three check-state macros
ports at their width, M5 strips           0           none
========================================  ==========  =====================================

The run with the M5 strips routed in 18 s of wall time on 8 threads. The
second row is the last count before the run was stopped. The 31 M1 corner
spacings of the first route were not seen again.
