003 Register copies by place
============================

The specification allows no register more than 32 sinks after placement-driven
copying. The first placements left 479 registers over that, counted through
buffers and inverters to the real sinks, with the scan successor included:

=====================================================  ======
Register                                               sinks
=====================================================  ======
``u_llr_banks.u_llr_bank_*.read_pending``              513
``g_posterior[*].u_posterior.read_pending``            129
``g_delay_line[*].u_delay_line.read_pending``          129
``u_check_state_*.read_pending``                       129
``u_packer.u_syndrome.lookup_shift_copy_*[*]``         70 to 82
``*shift_first_copy*``, ``*shift_second_copy*``        33 to 40
=====================================================  ======

The wrappers' ``read_pending`` registers enable every output register of their
macro, and the syndrome's shift copies feed its lookup.

Fix
---

``flow/register_clone.tcl`` now runs after the first global placement, before
the scan chains are stitched. For each scan flop whose tree of buffers and
inverters reaches more than 31 sinks, it removes that tree, splits the sinks
into groups of at most 31 by halving along the wider spread, keeps the first
group on the register and gives every other group a copy on the same data,
clock and scan enable, placed at the group's middle. Sinks that saw the
inverted value get an inverter in their group. The copies are named
``NAME_cloneN`` and join the scan chains like any flop. One sink is left for
the scan successor.

Results
-------

Same synthesized netlist and floorplan (26,919 registers), placement with and
without the copies:

==========================  ===========  ===========
                            no copies    copies
==========================  ===========  ===========
registers over 32 sinks     479          0
most sinks of a register    513          32
copies added                0            639
WNS at SS (ps)              +41.5        +31.8
placed cells                107,976      108,862
SLVT share                  7.2%         5.7%
==========================  ===========  ===========

The copies cost 10 ps of setup slack. Equivalence of the copied netlist
with the synthesized one is left to sign-off, which pairs copied registers.
