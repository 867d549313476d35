001 Scan enable in the placement constraints
============================================

The first placements of the RTL missed the clock at the slow corner, and most of
the repair went to paths that exist in neither mode. We compared settings
of the placement stage on one synthesized netlist, with everything else as in
the flow. The RTL was the uncommitted working tree before ``rtl/files.f``
existed, read from every file of ``rtl/``.

Cause
-----

The flow first read ``constraints/func.sdc`` and then freed ``scan_en``, so that
its net would get buffers and the shift paths hold repair. That times ``scan_en``
at the functional period with its 285 ps input budget, into the SE pins of
26,378 scan flops and the test enables of the clock gates. A second repair pass
after detailed placement ended on such a path:

::

    final |  0 |  0 |  0 |  0 |  0 | +0.0% |  -63.755 |  -612.4 |  34 | u_slip.u_slip_clock_gate.u_clock_gate/SE

In the functional mode ``scan_en`` is held at 0 and in the shift mode the clock
is 4.0 ns, so that path is never timed at sign-off.

Fix
---

Placement now reads ``constraints/func.sdc`` as it stands, with ``scan_en`` held
by case analysis, and ``repair_design -case_ports`` buffers the ``scan_en`` net.
The SI pins of the scan flops keep their hold checks under the case analysis
(the kit's SDFH views have unconditioned hold arcs on SI), so shift paths still
get hold repair at the clock tree stage. The core kept over a third of its free
area after repair, so placement also prices a percent of period at 10% of area
(``set_opt_config -area_per_period 10``) in place of the default 1.2%.

Results
-------

Setup at SS after detailed placement, from ``flow/report.tcl``:

=================================================  ========  ========  =======  ==========
Placement setting                                  WNS (ps)  TNS (ps)  cells    SLVT share
=================================================  ========  ========  =======  ==========
``scan_en`` free                                   -45.2     -531.2    112,375  11.9%
``scan_en`` free, ``set_effort high``              -45.2     -531.2    112,375  11.9%
``scan_en`` held, ``repair_design -case_ports``    -4.4      -4.4      106,924  3.1%
held, and ``-area_per_period 10``                  +35.4     0.0       107,560  6.3%
=================================================  ========  ========  =======  ==========

A second ``repair_timing`` after detailed placement gained nothing with
``scan_en`` free. Hold at FF before the clock tree was -10 to -13 ps in every
case, at SI pins fed straight from ``scan_in`` and at macro write-data pins. The
clock tree stage has to repair it.
