029 The 1.41 GHz part after the grade's changes
===============================================

.. note:: The commits that this record names are not in the
   project's history; the same files landed as commits 17ebf6f to bc1fcb8,
   and run 032 repeats the build from there.

The grade changed files that the 1.41 GHz part reads: ``constraints/func.sdc``
(the period and budgets as variables), ``tools/synth.tcl`` (the effort as a
variable), ``flow/views.tcl``, ``flow/place.tcl``, ``flow/cts.tcl``,
``flow/global_route.tcl`` and ``flow/route_checks.tcl`` (each grade setting
behind a variable that the 1.41 GHz part leaves unset), the Makefile's
stamps, ``eco/eco.mk`` (the copy takes ``grades/``) and the sign-off
configurations (``design`` moved from the common file into each). This run
checks that release 1.0 and release 1.1 are what they were.

Layout
------

``make BUILD_DIR=<own folder> THREADS=8 route eco`` from an empty folder with
the working tree of the grade's commits, run twice as the changes landed
(the second time from placement on, after the port buffer of run 027): the
synthesized netlist, the routed DEF of release 1.0 and the routed DEF of
ECO 1 are byte for byte those of run 021 (``cmp``). In the second run the
placed database came out the same as in the first, so no later stage ran
again.

Constraints in sign-off
-----------------------

``signoff run signoff/gateway_ldpc_eco.toml --only
slack,sdc,constrained,exceptions,clocks -j 4`` on release 1.1's database with
the new ``func.sdc`` and configuration, at commit 88bff37::

    PASS  slack        36 of 36 items passed, 933 s
    PASS  exceptions   3 of 3 items passed, 2627 s
    PASS  constrained  19 of 19 items passed, 2629 s
    PASS  clocks       10 of 10 items passed, 2630 s
    PASS  sdc          20 of 20 items passed, 2630 s
    figures: period_ns=0.709 setup_slack_ns=0.053169 hold_slack_ns=0.007118 timed_endpoints=1.3741e+05 exceptions=1 excepted_endpoints=0

These are run 022's figures. The whole sign-off of release 1.1 was not run
again with the new constraints; its other checks read the layout, the RTL and the
bench, which did not change.
