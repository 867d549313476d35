016 Timing models and hand-off SDC against the layout
=====================================================

Run 016 was made on the routed layout of run 012 (commit 4ce5990), with the
views step of the working tree. It wrote the hand-off views again, this time
with constraints that stand alone, and then ran ``make views-check``, which
holds the SDC of each mode to the project's own constraints, each corner's
Liberty model to the extracted layout, and the abstract LEF to the open M7
bands. The build folder linked the final database, netlist, GDS and floorplan
DEF of run 012, and ``make views views-check`` took 2 min 37 s with
``THREADS=4``. The three Liberty views came out byte for byte as in run 012.
The figures will be made again on the final layout by the same target.

Standalone constraints
----------------------

``constraints/func.sdc`` and ``shift.sdc`` take their port budgets from
``at_mean_arrival clk``, a helper of the sign-off installation. It returns
``-clock clk -reference_pin PIN``, where PIN is the register clock pin whose
arrival (midway between early and late) is nearest the mean of all
registers. With the SPEF read first, as sign-off reads it, the helper picks
``u_lane_array.g_group[4].u_lane_group.g_pair[0].g_lane[1].u_lane.next_state[0]$_DFFE_PP_/CLK``
at SS, whose clock arrives 246.964 ps early and 285.614 ps late.

Reading the timing paths showed what the timer makes of that. An input delay
counts from PIN's late arrival for setup and from its early arrival for hold.
An output delay counts back from PIN's early arrival for setup and from its
late arrival for hold. On output paths the timer also credits the clock
reconvergence pessimism of the tree that the launching register shares with
PIN. That is 16.763 ps for the registers under ``clkbuf_leaf_2_clk`` (the
packer, ``in_ready`` and ``scan_out[9]`` to ``[15]``) and 9.281 ps for those
that share only the root buffers with PIN (``scan_out[0]`` to ``[8]``). Input
paths get no credit. A plain number gets no credit at all, so the output
numbers carry it, and the nine scan outputs get lines of their own.

``flow/write_sdc.tcl`` reads each mode's constraints at SS after the SPEF,
records every port delay with the pin that the helper chose, reads the credit
off each port's worst path, and writes ``build/views/func.sdc`` and
``shift.sdc`` as copies of the constraints with the numbers in place of the
helper. A comment in each file names the reference register, its arrivals,
and the mean register clock latency of each corner (266.3 ps at SS, 197.2 ps
at TT and 157.9 ps at FF, with the driving cell at ``clk``).

====================  ======  ============  ============  ================================
port delay            budget  ``func``      ``shift``     resolved as
====================  ======  ============  ============  ================================
inputs, ``-max``      285     570.614       1,885.614     budget + 285.614
``out_ready -max``    355     640.614       (inputs)      budget + 285.614
inputs, ``-min``      0       246.964       246.964       budget + 246.964
outputs, ``-max``     320     56.273        1,336.273     budget - 246.964 - 16.763
``in_ready -max``     355     91.273        (outputs)     budget - 246.964 - 16.763
outputs, ``-min``     0       -268.851      -268.851      budget - 285.614 + 16.763
``scan_out[0:8]``     320, 0  63.755,       1,343.755,    credit 9.281 in place of 16.763
                              -276.332      -276.332
====================  ======  ============  ============  ================================

Read on the final database at SS with the SS SPEF, the standalone file gives
the port slacks of ``constraints/func.sdc`` to 0.001 ps on every one of the
362 ports (``scan_en`` is held by case analysis and has none). A few of
them, in ps:

==================  ==========  =================  ==========  =================
port                setup, own  setup, standalone  hold, own   hold, standalone
==================  ==========  =================  ==========  =================
``in_data[0]``      213.082     213.081            63.223      63.223
``in_data[255]``    220.782     220.782            56.588      56.589
``in_type[1]``      107.721     107.721            74.090      74.090
``in_valid``        123.745     123.745            89.865      89.866
``rst_n``           80.422      80.422             74.873      74.873
``out_ready``       37.259      37.258             57.418      57.418
``in_ready``        106.587     106.587            140.012     140.012
``out_data[0]``     101.924     101.924            133.745     133.745
``out_data[63]``    114.741     114.742            138.664     138.664
``out_valid``       119.864     119.864            127.292     127.292
``out_last``        97.034      97.034             131.074     131.074
``scan_in[0]``      161.341     161.340            91.550      91.550
``scan_out[0]``     176.087     176.087            90.215      90.215
``scan_out[15]``    166.426     166.426            109.954     109.954
==================  ==========  =================  ==========  =================

The shift file agrees with ``constraints/shift.sdc`` to 0.001 ps in the same
way.

Models against the layout
-------------------------

``flow/check_models.tcl`` times the block twice at each corner. The layout
side reads the final database, that corner's SPEF and Liberty, and the
standalone ``func.sdc``. The model side reads the corner's model as the only
cell of a small top, ``gateway_ldpc_top``, whose ports join the engine's
directly, under the same SDC. Each side gives the setup and hold slack of
every input and the latest and earliest arrival of every output, which is
the clock-to-output from the edge at the ``clk`` port. The tolerance is
3 ps. The model looks its arcs up in its own slew and load tables, and each
of its pins is a lumped capacitance where the layout has the routed port
net, and 3 ps stays well under the 8 ps hold uncertainty.

Every figure of every port is within 1 ps at all three corners, and no arc is
missing. The worst difference of each interface, model minus layout, in ps:

=========  ==============================  ==============================  ==============================
interface  SS                              TT                              FF
=========  ==============================  ==============================  ==============================
LLR input  +0.781 (``in_type[1]`` hold)    +0.859 (``in_type[1]`` hold)    +0.956 (``in_type[1]`` hold)
ready      +0.365 (``in_ready`` late)      +0.236 (``in_ready`` late)      +0.151 (``in_ready`` late)
output     +0.738 (``out_data[19]`` late)  +0.500 (``out_data[45]`` late)  +0.395 (``out_data[55]`` late)
scan       +0.627 (``scan_out[5]`` late)   +0.456 (``scan_out[7]`` late)   +0.327 (``scan_out[7]`` late)
reset      -0.026 (``rst_n`` hold)         -0.011 (``rst_n`` hold)         -0.014 (``rst_n`` hold)
=========  ==============================  ==============================  ==============================

Some ports at SS, in ps:

================  ===========  =======  =======
port              figure       layout   model
================  ===========  =======  =======
``in_data[0]``    setup        213.081  213.146
``in_data[0]``    hold         63.223   63.122
``in_type[1]``    setup        107.721  107.213
``in_type[1]``    hold         74.090   74.871
``in_valid``      setup        123.745  123.792
``out_ready``     setup        37.258   37.305
``rst_n``         hold         74.873   74.847
``in_ready``      late         486.140  486.505
``out_data[0]``   late         525.803  526.292
``out_data[0]``   early        410.596  410.629
``out_valid``     late         507.863  508.410
``scan_out[15]``  late         461.301  461.823
================  ===========  =======  =======

Our first model side held the model cell at a derate of 1.0, on the idea that
the model had been written under the derates. The input checks still agreed,
but every clock-to-output came out about 5% off (``out_valid`` 484.4 ps late
against 507.9 ps, and 425.4 ps early against 404.1 ps). The model's delay
arcs carry no derate, while its setup and hold arcs were written under the
block's derates. A top must therefore derate the engine's instance as it
derates any cell, and the check reads the SDC as it stands.

No port arc passes through an SRAM macro, since every macro sits behind
registered wrappers, so none of the figures above rests on the macros'
typical-only views. The model's ``minimum_period`` (688.6 ps at SS) does come
from paths through the macros and is an estimate. As a one-off, the SS model
was also read by OpenSTA 3.1.0 with the same top and SDC, and the ten ports
that we looked at gave the model side's figures to 0.01 ps.

Abstract LEF
------------

``scripts/check_layout.py --lef`` reads the abstract's pin and obstruction
shapes and holds every M7 shape out of the full-height M7 blockages of the
floorplan DEF. On run 012's LEF it read 44,914 shapes, found none that it
could not read, and found 0 of the 5,082 M7 shapes (all obstructions) inside
the 43 bands.

Bad inputs
----------

Each part was seen to fail on a bad input from ``tests/cases/checks/``, given
to ``make views-check`` as below:

==========================================  ==================================================================
make variable                               result
==========================================  ==================================================================
``MODEL_EDIT=.../model_arcs_bad.py``        fails at every corner, ``in_valid`` setup missing and ``out_valid``
                                            21.5 ps late and 19.1 ps early over the layout at SS
``SDC_EDIT=.../sdc_budget_bare.sed``        the SDC check fails on ``out_ready`` setup (322.872 against
                                            37.259 ps), and the model check passes on the same SDC
``ABSTRACT_LEF=.../lef_band_bad.lef``       ``abstract M7 bands`` fails, 2 of 4 M7 shapes inside the bands
==========================================  ==================================================================

``model_arcs_bad.py`` writes a copy of each model without the setup arc of
``in_valid`` and with every clock-to-output of ``out_valid`` 20 ps later,
which the derates turn into 21 and 19 ps. ``sdc_budget_bare.sed`` gives
``out_ready`` its bare 355 ps budget without the clock arrival.
``lef_band_bad.lef`` is a small hand-written abstract of the engine's outline
with one obstruction and one pin shape on M7 inside the band at x = 18.416 to
20.464 um, and one of each outside the bands.

Not checked
-----------

There is one SDC a mode, and its numbers are those of SS. At TT and FF the
clock reaches the registers 69 and 108 ps earlier, so the same numbers time
the port hold checks there that much too kindly. The file's comment gives the
latencies, but nothing writes or checks numbers for the other corners.
The output numbers also keep the timer's credit against the reference
register, which a top's own registers, on another tree, do not share.

Models were written and checked for the functional mode only. The views have
not been read by a top-level flow, and sign-off still reads
``constraints/``, not the hand-off SDC.
