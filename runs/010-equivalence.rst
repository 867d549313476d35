010 Equivalence of the routed netlist with the RTL
==================================================

``make equiv`` proves a netlist against the RTL with the job that
``tools/README.rst`` describes: a reference written from ``rtl/files.f``,
``scan_out`` taken off both sides, ``scan_en`` held at 0, registers free.
It passes only on exit 0.

Results
-------

The synthesized netlist passes in 17 s. Every layout netlist ends with no
answer (exit 2):

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, which may be rst_n=0

==========================================  ================================  =================
Netlist and job                             Result                            Wall time
==========================================  ================================  =================
synthesized, mode replace                   equivalent                        17 s
routed, mode replace                        no answer                         100 s
routed, mode settled                        no answer                         3 min
routed, replace, synthesis stages as hints  no answer                         2 min
routed, settled, hints                      no answer                         2 min
routed, reset (rst_n=0, 16 cycles), hints   budget used up                    14 min
same, unset registers chosen after reset    budget used up                    20 min
placed, with register copies                no answer                         100 s
placed, no register copies (trial)          budget used up                    8.5 min
placed, 585 of 644 copies folded back       no answer                         2 min
synthesized against routed, settled         no answer, 678 unpaired           7 s
==========================================  ================================  =================

The stages came from a second synthesis with ``synthesize -stages``, whose
netlist was byte for byte the flow's. The trial without register copies
placed the same database with ``flow/register_clone.tcl`` left out.

Diagnosis
---------

The placed netlist already fails, with or without the register copies, so
the copies alone are not the cause. What is left between the synthesized and
the placed netlist is the scan swap and stitch, the port buffers, and the
placement repairs, which rebuilt 940 cones of logic and swapped pins on 600
to 700 cells (``RSZ-9903`` in ``build/logs/place.log``). Sign-off's own equiv
check, which proves the final netlist against the synthesized one register
by register, passed 6 of 6 items on the same layout (run 009), so the
layout's function is not in doubt. The proof against the RTL is open.

Not tried: placement repair without rebuilt cones (``-skip_pin_swap`` keeps
logic and pin order, at a cost the router's guide puts at 2 to 15% of the
period), and a proof in two steps through the netlist after scan stitching.
