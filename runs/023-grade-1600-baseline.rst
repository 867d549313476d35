023 Grade 1600: release 1.1 timed at 625 ps, and the plan
===========================================================

The 1.6 GHz grade closes the engine of release 1.1 at 625 ps at SS, with the
port budgets scaled with the period (252 ps on the LLR input, reset and test
inputs, 283 ps on the output data, 313 ps on both ready signals) and every
other target unchanged (``signoff/gateway_ldpc_1600.limits.toml``). Before any
change, the routed 1.1 database was timed under the grade's constraints.

Method
------

``flow/timing_ends.tcl`` read ``build/eco/final/gateway_ldpc.odb`` of run 022
(commit 94a4574) with sign-off's SPEF of each corner from that run, then
``constraints/func.sdc`` with ``CLOCK_PERIOD_PS=625 DATA_INPUT_PS=252
DATA_OUTPUT_PS=283 READY_PS=313``, one session a corner (SS, TT, FF), and
wrote every endpoint with negative setup or hold slack with its startpoint,
the breakdown of each late path (``report_failing_paths``) and the slack
through each port. ``scripts/timing_classes.py`` grouped them::

    ENDS_DB=... ENDS_SPEF=.../parasitics/SS.spef ENDS_CORNER=SS ENDS_OUT=baseline \
        <layout tool> -exit flow/timing_ends.tcl     (and TT, FF)
    python3 scripts/timing_classes.py baseline

At 709 ps the same database had +53.2 ps of setup at SS in sign-off; the
period is 84 ps shorter.

Endpoints that miss
-------------------

::

    Endpoints below 0 by class: count / worst slack in ps
    class               setup ss    setup tt  setup ff  hold ss  hold tt  hold ff
    slip evidence sums  64 / -27.9  0         0         0        0        0
    slip belief array   38 / -13.0  0         0         0        0        0
    slip marginalizers  6 / -8.4    0         0         0        0        0
    lane groups         26 / -7.8   0         0         0        0        0
    slip normalizer     3 / -6.3    0         0         0        0        0
    sequencer           2 / -2.9    0         0         0        0        0
    slip node, other    2 / -0.9    0         0         0        0        0

141 endpoints miss setup at SS, none at TT or FF, and none misses hold at any
corner. No port path, SRAM read or write path, shifter or register copy
misses. By register: 57 ``u_slip.u_evidence.g_tree[].group_sum``, 6
``u_evidence.raw``, 1 ``neighbour_sum``; 38
``u_belief_array.own_difference_copy``; 23 lane ``q`` registers, 2
``posterior_new``, 1 ``old_value``; the rest one to three each.

Slack through each port group, met or not (setup / hold, ps)::

    port: LLR input:   SS 65.1 / 39.6, TT 141.7 / 30.0, FF 182.5 / 18.9
    port: in_ready:    SS 76.6 / 116.4, TT 131.0 / 84.8, FF 160.9 / 66.5
    port: out_ready:   SS 9.7 / 48.3, TT 92.9 / 32.0, FF 136.9 / 21.4
    port: output data: SS 53.9 / 70.8, TT 132.1 / 48.2, FF 173.7 / 34.6
    port: reset:       SS 22.5 / 64.0, TT 112.7 / 44.5, FF 161.9 / 33.2
    port: test inputs: SS 62.4 / 43.6, TT 135.6 / 22.6, FF 182.4 / 12.6

Worst path of each class at SS (slack; logic / wire / skew in ps; gates;
length)::

    slip evidence sums  -27.9  llr_pipe[760] -> g_tree[2].group_sum[63]        528.1 / 18.4 / -7.2,   16 gates,  22 um
    slip belief array   -13.0  select_copy[63] -> own_difference_copy[126]     368.5 / 68.1 / -18.0,  15 gates, 145 um
    slip marginalizers   -8.4  llr_pipe[1060] -> u_new_marginalizer.plus_state[19]  455.0 / 52.5 / -0.3, 13 gates, 15 um
    lane groups          -7.8  g_delay_line[0] read_data[29] -> lane posterior_new[5]  441.3 / 24.0 / -15.8, 9 gates, 10 um
    slip normalizer      -6.3  u_evidence.raw[16] -> near_belief[17]           444.7 / 51.8 / -18.3,  19 gates,  80 um
    sequencer            -2.9  position[2] copy -> slot_copy_f[0]              400.1 / 67.7 / -8.3,    9 gates,  18 um
    slip node, other     -0.9  effective_llr[114] -> result_posterior[264]     387.2 / 36.4 / -27.9,  10 gates,  45 um

(Skew is the capture clock's arrival less the launch clock's; negative skew
costs setup.)

Causes and plan
---------------

Every class is bound by its logic: logic takes 64 to 85% of the period on
each worst path, wire 3 to 11%. The netlist was mapped by synthesis for
709 ps, and repair then stopped once 709 ps was met, so none of these cones
was ever asked for 625 ps.

- Slip evidence sums (64, -27.9 ps): 16 gates of adder tree in 528 ps. Cause:
  adders mapped for 709 ps. Fix: synthesis at 625 ps, which maps the sums
  for the grade's period, then timing-driven placement and repair at 625 ps.
- Slip belief array (38, -13.0 ps): 15 gates and a 145 um wire from the
  select copies to the difference copies, with 18 ps of skew against it.
  Fix: the same; the copies are placed by the flow's register copies at the
  grade's timing.
- Marginalizers, normalizer, slip node (11, down to -8.4 ps): logic cones of
  13 to 19 gates. Fix: synthesis at 625 ps.
- Lane groups (26, -7.8 ps): the lane update after the delay-line read
  register, 9 gates, 15.8 ps of skew against it. Fix: synthesis at 625 ps;
  if it stays, useful skew on the read registers, whose input side (the SRAM
  read) had over 100 ps to spare at 709 ps.
- Sequencer (2, -2.9 ps): a register copy 18 um from its load. Fix:
  placement and repair at 625 ps.
- Ports: none misses; ``out_ready`` to the packer keeps 9.7 ps at SS and is
  watched, since an input path costs as much as its budget grows.
- Hold: none misses in ``func``; scan_en in ``shift`` is held by ECO 1 on
  this database. The grade has no ECO, so its flow must give scan_en its hold
  margin itself: the repair sessions time the ``shift`` mode too, with
  scan_en timed, at SS and FF.

The first attempt is therefore the whole flow at the grade's period from
synthesis on, with the same floorplan, pins and macro placement: the
1.41 GHz part's scripts, with the period and budgets as variables. SLVT is
10.8% of the cells in release 1.1, against the 32% limit, so repair may use
it where the paths need it. If classes remain, the next attempts are SLVT on
the critical cones and higher repair effort, then useful skew at the SRAM
read registers and port register placement, each from the paths that
remain.
