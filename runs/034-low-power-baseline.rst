034 Release 1.1's power at 709 ps by part, and the plan of release 1.3
======================================================================

Release 1.3 must take at most 225 mW at TT on the workload, 13% below release
1.1, with the same function, cycle counts, outline, pins, memories and timing
targets (``signoff/gateway_ldpc_low_power.limits.toml``). Before any change
we measured where release 1.1's power goes.

Method
------

``make route eco`` at commit b4c45df from an empty build folder (the routed
1.0 DEF and ECO 1 DEF are byte for byte run 021's), then sign-off's power
check alone on release 1.1::

    signoff run signoff/gateway_ldpc_eco.toml --only power -j 4 --out build/sig_base_power
    PASS  power
    figures: power_mw=258.53

``scripts/power_parts.py build/sig_base_power --spec-macro-mw 30.5`` groups
sign-off's ``power/instances.tsv`` by part. It takes each register's clock
domain from the final netlist and each pin's duty and toggle rate from the
activity that sign-off annotated from the workload run (12,984 cycles).

Power by part
-------------

::

    SRAM macros (Liberty power; port enable duty in the workload)
      posterior       7    54.61   7.80 each  read 90.6%, write 90.6%
      delay line      6    46.47   7.74 each  read 88.7%, write 88.7%
      edge signs      2    15.64   7.82 each  read 40.7%, write 44.4%
      check state     1     7.72   7.72 each  read 71.0%, write 71.0%
      slip beliefs    1     7.73   7.73 each  read 22.2%, write 22.2%
      channel LLRs    2     8.17   4.09 each  access 12.9%
    Registers by unit and clock (mean output toggles a cycle)
      u_slip                       free tree                                  4258    10.68  0.277
      u_lane_array                 u_lane_array.g_group[*].u_lane_group.u_lane_clock_gate   5568    10.56  0.070
      u_packer                     free tree                                  2436     4.43  0.026
      u_write_shifter              free tree                                  1273     4.01  0.371
      u_read_shifter               free tree                                  1238     3.77  0.365
      u_slip.u_belief_array        u_slip.u_slip_clock_gate                   2557     2.74  0.030
      u_llr_banks                  free tree                                  1124     2.00  0.031
      u_slip                       u_slip.u_slip_clock_gate                   1504     1.98  0.095
      u_sequencer                  free tree                                   858     1.93  0.199
      u_lane_array                 free tree                                   604     1.45  0.128
      u_loader                     free tree                                   358     0.61  0.006
      ...
      all                                                                    26706    53.48
    Clock gates (enable duty): lane groups 8 at 95.2%, slip node 1 at 48.7%
    Total: SRAM 140.34 + registers 53.48 + clock tree 19.85 + other logic 14.37
           + specification's macro power 30.50 = 258.53 mW

The script prints every unit; the eleven largest register groups are shown.
Register rows give flops, mW and mean output toggles a cycle.

Each SRAM macro takes about the same power whatever its duty, because the
kit's Liberty charges every edge of its clock pins. The 30.5 mW of the
specification's macro power are fixed. The registers on the free tree that
idle most are the slip unit's word path (4,032 of the 4,258 flops of
``u_slip`` on the free tree, busy only while a word of layers 6 and 7 passes,
26.6% of cycles), the packer's read-out registers with the syndrome (2,001
flops, busy 3.4% of cycles, around each read-out), the LLR wrappers' request
and read registers (12 to 13%) and the loader's beat registers (20.2%).
These duties were counted in a simulation of the workload run on release
1.1's RTL, for the enables planned below.

Plan
----

Every gate is the kit's ICGx2 behind ``ldpc_clock_gate``, with ``scan_en`` as
its test enable, and its enable comes from registers. Savings are estimated
from the figures above, a gate saving its loads' power in the fraction of
cycles in which it is shut.

=================================================  ===========  ===========  ========
change                                             power (mW)   shut         saving
=================================================  ===========  ===========  ========
read and write clock gates of the 7 posterior      54.6         9.4%         5.0
read and write clock gates of the 6 delay-line     46.5         11.3%        5.2
read and write clock gates of the 2 edge-sign      15.6         about 57%    8.7
read and write clock gates of the check state      7.7          29.0%        2.2
read and write clock gates of the slip beliefs     7.7          77.8%        5.9
clock gates of the 2 LLR banks                     8.2          87.1%        6.6
slip word path, open while a word is in it         about 10     73.4%        about 8
read-out registers and syndrome in the packer      about 4      96.6%        about 4
LLR wrappers' request and read registers           2.0          87 to 88%    1.7
loader's beat registers                            0.6          79.8%        0.5
clock-tree buffers behind the new register gates   about 4      75 to 97%    about 3
total                                                                        about 50
=================================================  ===========  ===========  ========

That is about 208 mW against the limit of 225 mW. The SRAM gates alone
should give about 34 mW, just enough on their own, so the margin rests on the
register gates. The flow takes each SRAM gate off the clock tree with its
macro, places it beside the macro's clock pins and keeps the SRAM clock lead
measured at the macro pin behind it (``flow/cts.tcl``).

The global-route overflow
-------------------------

Every global route since release 1.0 has ended with 16 gcell edges over the
router's adjusted capacity after the incremental route that follows repair,
which detailed routing then cleared. We read the layer of each edge from the
router's gcell grid on a copy of release 1.1's clock-tree database:

- 12 on M6 over the two back-to-back macro pairs of the south band,
  ``g_delay_line[2]`` with ``g_delay_line[3]`` (x 132.2 to 145.9 um) and
  ``u_check_state_1`` with ``g_delay_line[4]`` (x 174.4 to 187.5 um), at
  y 8 to 22 um
- 2 on M2 in the 1.08 um lane between the die's south edge and the core,
  under the east end of the second pair
- 1 on M2 and 1 on M3 in the slip node's logic, which appear only after
  repair

At every edge the wires and the taken tracks add up to one track more than
the layer has, so the margins alone put each one over. The macros block M1 to
M4, so M6 is the only horizontal layer across a pair, and the M6 landing of
each supply via stack takes about six of a gcell's nine M6 tracks. The 5% M6
margin rounds up to one whole track in every gcell, 11.5% of the layer. The
35% M2 margin, meant for cell pins, also applied in the lane outside the
rows, where there are none. The nets that cross are read data of the south
macros (35 of the 64 read-data loads of ``g_delay_line[4]`` stand west of its
pair). The M5 strips beside the macro pin edges are not the cause: without
them the same columns overflowed. The first route already left 10 edges, and
the incremental route's settings changed nothing.

So the cause is the flow's margins on layers that the floorplan fills. With
M6 left without margin and the M2 margin kept over the rows alone, the 1.41
GHz part's global route ended with no overflow, but its routed hold fell from
+7.3 ps to +6.0 ps (+5.9 to +6.4 ps on three more draws), and the 1.6 GHz
grade kept 5 edges and got four router markers. It would also have changed
release 1.0's database. The change is therefore behind a setting,
``FLOW_MACRO_LANES``, that the low-power revision alone sets, and the released
parts keep their margins and their databases. In the revision's second route
(run 037) it left 3 edges after repair in place of 8, two of them in the logic
near x 53 um and one in the south lane, all with free tracks.

Router markers at cell pins
---------------------------

The trial route of the grade with the margin change above brought back the
marker class of run 026 (review G3): four end-of-line keep-out markers on M2
at ``u_slip.word_delay[623]`` and ``u_slip.llr_pipe[477]``. At each flop an
abutting OAI31xp67's A1 wire ends inside the flop's keep-out, with no free
site between the two cells. ``flow/route_mend.tcl``, which detailed routing
now runs only when markers outlive its second pass, moved the neighbour one
site away with the cells that abut it and routed only the touched nets again:

==============================  =================  =================
figure                          before the mend    after the mend
==============================  =================  =================
router markers                  4                  0
cells moved                     none               4 (2 per flop)
nets routed again               none               15
setup WNS at SS, routed         +15.3 ps           +15.3 ps
hold WNS at FF, routed          +7.3 ps            +7.3 ps
shift hold at SS / FF, routed   +22.1 / +7.3 ps    +22.1 / +7.3 ps
==============================  =================  =================

With the push limited to one cell, one flop was mended by moving the flop
itself and the other kept its two markers, which the step reported and the
route checks counted. Sign-off was not run on the mended trial layout. Layouts
that route clean never enter the step: release 1.0's routed DEF rebuilt with
it is byte for byte run 021's.
