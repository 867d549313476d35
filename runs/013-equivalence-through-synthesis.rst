013 Equivalence of the routed netlist through the synthesized netlist
=====================================================================

Run 010 left the proof of the routed netlist against the RTL without an
answer. This run found the two causes by writing netlists from the flow's
checkpoints and proving each against the RTL, and ``make equiv`` now passes
on the routed netlist of run 012 in 49 s. Neither the RTL nor the layout
scripts changed.

Causes
------

The netlist of the floorplan checkpoint proves in 31 s. The first netlist
that fails is the one right after scan stitching, before any register copy,
port buffer or repair. It still fails with the ``SI`` pins tied to 0, or with
``SE`` tied to 0 by hand, and it proves in 29 s once the ``SDFHx`` cells are
put back to ``DFFHQNx`` in the text. The equivalence tool's search for a
relation between the registers does not get through the scan flop cell,
whose function under ``SE = 0`` is that of ``DFFHQN``.

With the scan flops put back, the routed netlist still fails, on 93 register
copies of placement that have no partner. A copy can power up unlike its
original. Most copies agree again after one clock, but five copied registers
(``u_slip.u_belief_array.select_copy[81]``, ``[82]``, ``[121]``, ``[160]`` and
``[200]``) are clocked behind the slip clock gate and keep their power-up
value until the gate first opens.

Fix
---

The proof now goes through the synthesized netlist in two jobs, and passes
only when both pass:

================  ===================  ===================  ==============  =========
Job               golden               candidate            guide           wall time
================  ===================  ===================  ==============  =========
RTL to synthesis  RTL reference        synthesized netlist  none            about 30 s
layout            routed netlist       synthesized netlist  register pairs  about 15 s
================  ===================  ===================  ==============  =========

The pairs are derived from the two netlists: each routed register with its
namesake in the synthesized netlist, and each ``NAME_cloneN`` copy with
``NAME``. The tool proves them as an inductive relation. With one
``NAND2xp5`` of the routed netlist changed to an ``AND2x2``, the relation
failed at the register behind it
(``u_lane_array.g_group[0].u_lane_group.g_pair[3].g_lane[7].u_lane.running_min2[0]``)
and the job ended without a pass (268 s at a budget of 240 s).

What is proved and what is not
------------------------------

The first job shows that every power-up of the synthesized netlist acts as
some power-up of the RTL. The second shows that the routed netlist, from any
power-up in which every register copy holds its original's value, runs
exactly as the synthesized netlist. A power-up in which a copy differs from
its original is not covered, and for the five copies behind the slip clock
gate that lasts until the gate first opens. Scan shift (``scan_en`` at 1) is
not covered. No single job proves the routed netlist against the RTL, because
the reference must be the golden, and the copies then raise the same
power-up question on the candidate's side.

Results
-------

All runs used 4 threads on the netlists of run 012.

================================================  ===========================================  =========
Netlist and job                                   result                                       wall time
================================================  ===========================================  =========
synthesized against RTL                           equivalent                                   26 s
routed against RTL                                no answer, no relation                       210 s
floorplan checkpoint against RTL                  equivalent                                   31 s
after stitching, no copies                        no answer, search budget used up             777 s
same, ``SDFHx`` put back to ``DFFHQNx``           equivalent                                   29 s
same, ``SI`` tied to 0                            no answer, search budget used up             764 s
same, ``SE`` tied to 0                            no answer, search budget used up             781 s
routed, ``SDFHx`` put back to ``DFFHQNx``         no answer, 93 copies without partner         233 s
synthesized golden, routed candidate, pairs       no answer, step proved, power-up open        322 s
routed golden, synthesized candidate, pairs       equivalent                                   14 s
same, one NAND2 changed to AND2                   no answer, relation false at the change      658 s
``make equiv`` in the build folder, both jobs     pass                                         49 s
================================================  ===========================================  =========

Further variants of the power-up step (a settle tick, the settled mode,
copies given as inverted pairs) also ended without an answer, after 400 to
690 s each. The row ``equiv-rtl`` was taken out of ``signoff/pending``.
