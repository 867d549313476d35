034 Release 1.1's power at 709 ps by part, and the plan of release 1.3
=====================================================================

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
