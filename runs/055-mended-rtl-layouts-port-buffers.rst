055 Layouts of the mended RTL and port buffers at their pins
============================================================

The five parts were laid out anew from commit 0e1eed2, whose RTL carries the
slip node and write-back mend of run M03, with the hand-off SDC of commit
4f116f3. Each flow ran on the working build with ``THREADS=8``, the 1.41 GHz
part first (``make route ... eco-views-check``), then two variants at a time
(``make route-1600 gds-1600 views-1600 views-check-1600`` and so on).

Every flow routed with no router violation and no negative slack, but the
grade's views check failed:

::

    LLR input    in_type[0]     hold           63.253       66.796      3.543  over tolerance
    models: FAIL at SS, 1 figures missing or over 3.0 ps
    LLR input    in_type[0]     setup          60.505       56.011     -4.494  over tolerance
    models: FAIL at FF, 2 figures missing or over 3.0 ps

Cause
-----

The port buffer of ``in_type[0]`` stood 90 um inside the core, at (90.3, 77.2)
um against its pin at (0.0, 65.9) um, so the port net ran 105.7 um. Placement
inserts a buffer on every port that switches and then runs the timing-driven
global placement, which moves those buffers toward their loads like any other
cell. The Liberty model that the views hand over takes a port as a lumped pin
capacitance, so a long port net puts its arcs off by several ps. The other
parts had port nets of up to 58.6 um (``out_ready``, release 1.1's flow) and
50.4 um (``rst_n``, the low-power revision), still inside the 3 ps.

Fix
---

After the timing-driven global placement, ``flow/place.tcl`` moves each buffer
that is the only load or driver of a port net to the nearest core point of its
pin, and detailed placement legalizes it there (commit eb93b57). The change
moves every part's layout, so all five were built again:

==============================  ========  =======  =========  ============  ==========  =======
part                            setup SS  hold FF  shift      global route  cells       views
                                WNS       WNS      setup SS   overflow                  check
==============================  ========  =======  =========  ============  ==========  =======
1.41 GHz, ECO 1, before         +37.6     +7.1                not kept      not kept    PASS
1.41 GHz, ECO 1, after          +40.3     +7.9                13 edges      112,667     PASS
1.6 GHz grade, before           +18.6     +6.4     +1,832.8   not kept      111,243     FAIL
1.6 GHz grade, after            +18.5     +6.2     +1,841.6   9 edges       110,624     PASS
low-power, before               +10.7     +6.5     +1,706.2   not kept      111,525     PASS
low-power, after                +19.9     +7.6     +1,302.6   2 edges       112,028     PASS
low-power grade, after          +23.0     +7.5     +1,634.5   2 edges       110,903     PASS
compact, after                  +36.5     +7.8     +1,684.5   1 edge        111,463     PASS
==============================  ========  =======  =========  ============  ==========  =======

Slacks are the flow's route checks in ps, before sign-off's extraction. The
global-route overflow is what the router reports after its repair, and
detailed routing cleared it in every part. Afterwards the grade's worst model
difference at any port is 0.6 ps.

Not checked
-----------

- The low-power grade and the compact part were only built after the fix.
- Whether any port buffer drifts again in later stages: the check is the views
  check of each part, which passed.
