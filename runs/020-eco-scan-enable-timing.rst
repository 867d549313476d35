020 ECO 1: scan_en timed through the handover
=============================================

Release 1.0 held ``scan_en`` by case analysis in both modes, so the paths from
the port to the 26,706 scan-enable pins and the nine clock-gate test enables
were timed in neither, and the interface asked that ``scan_en`` change only
with the clock stopped. ECO 1 times ``scan_en`` in the ``shift`` mode within
the shift budget (0 to 1.6 ns outside) and mends its hold on the routed 1.0
database, without touching a functional path.

Cause
-----

With the patched ``shift.sdc`` (no case setting) on the routed 1.0 database
and its extracted wires, the flow's timer found 7 hold misses from
``scan_en`` at SS and 17 at FF, all in the slip node. The worst is the one
scan flop that hangs on the port net itself, beside the root buffer
(``rebuffer366``) of the ``scan_en`` tree:

::

    Endpoint: u_slip.llr_pipe[571]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Corner: ss
                    0.0  258.5 v input external delay
     2    2.9   18.2    6.7  265.2 v scan_en (in)
                18.2    0.4  265.7 v u_slip.llr_pipe[571]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                       9.5  328.5   library hold time
                           -62.8   slack (VIOLATED)

The flop's clock comes through the slip clock gate and four tree levels
(311.0 ps at SS), while ``scan_en`` reaches its pin in 7 ps. The next worst
endpoints, on the first level of the tree, missed by 6.2 ps at SS and 5.1 ps
at FF. Setup from ``scan_en`` had 630 ps to spare at SS, at the slip clock
gate, whose clock arrives early.

Estimate and fix
----------------

A delay on the port net serves every sink at once. It must add 62.8 + 6 =
68.8 ps at SS and 41.6 + 6 = 47.6 ps at FF to keep the flow's 6 ps hold margin
on top of the 8 ps uncertainty. From the kit's Liberty at 20 ps input slew and
1.5 fF, HB4xp67_ASAP7_75t_L takes 67.0/83.2 ps (rise/fall) at SS and
37.9/43.0 ps at FF, or about 36 ps at FF under the 0.95 early derate. One cell
is short at FF and two give about 75 ps there, so the estimate was two cells
(0.20 um2), three nets rerouted (the port net and the two new ones) and no
cell moved. The goals of ``signoff/gateway_ldpc_eco.toml`` were set to these
figures before the ECO's sign-off ran.

``eco/scan_en_delay.tcl`` reads the routed 1.0 database, removes the fill,
creates the two cells at the centre of the port net's loads, moves both loads
behind them, locks every other cell, legalizes the new ones, puts the fill
back and routes the touched nets incrementally. The stage takes 23 s at 8
threads and leaves no router marker. The cells landed at (2.754, 2.970) and
(3.024, 2.700) um, 3 um from the ``scan_en`` pin.

Figures
-------

The ECO ran with ``THREADS=8`` (``make eco eco-route-checks eco-gds eco-views
eco-views-check``). Before: the flow's timer on the 1.0 database with the
patched constraints. After: the same on the ECO's database, and the whole
sign-off of ``signoff/gateway_ldpc_eco.toml`` (29 of 30 checks passed; the
record check failed as described below). Release 1.0's sign-off figures are
those of run 019.

==============================================  ====================  ====================
figure                                          release 1.0           ECO 1
==============================================  ====================  ====================
hold from ``scan_en``, SS, flow                 -62.8 ps (7 misses)   +74.7 ps
hold from ``scan_en``, FF, flow                 -41.6 ps (17 misses)  +31.7 ps
hold from ``scan_en``, SS / TT / FF, sign-off   not timed             +77.0 / +47.7 / +32.0 ps
setup from ``scan_en``, SS, sign-off            not timed             +498.7 ps
setup from ``scan_en``, FF, sign-off            not timed             +1,240.0 ps
``scan_en`` settling at SS, sign-off            not reported          1.60 ns
shift hold at SS / FF, flow, all endpoints      not comparable        +21.2 / +7.3 ps
routed cells                                    110,726               110,728
cell area                                       17,209.3 um2          17,209.5 um2
wire length, sign-off                           895,712 um            895,710 um
setup at SS, ``func``, sign-off                 +53.2 ps              +53.2 ps
hold at FF, ``func``, sign-off                  +7.1 ps               +7.1 ps
power at TT, sign-off                           258.5 mW              258.5 mW
IR drop, sign-off                               2.20%                 2.20%
clock tree at SS, 26,706 registers              303.0 to 319.2 ps     unchanged
timed endpoints, sign-off                       110,698               137,410
case settings, sign-off ``exceptions``          2                     1
==============================================  ====================  ====================

The ``[frozen]`` check passed 7 of 7 items against the routed 1.0 DEF (ports,
pins, pin order, outline, clock tree, logic, placement), with cells added 2,
removed 0, resized 0, moved 0 and nets rerouted 3, as estimated. Equivalence
of the ECO's netlist with the RTL passed in 48 s (``make eco-equiv``), and
``make eco-own-checks`` passed all eight checks, scan capture included.

The first whole sign-off named the ECO's configuration ``gateway_ldpc``, so
that ``runs/signoff.csv`` would hold it to release 1.0's record. Every
functional figure stayed within it, but the record check failed on two
figures that the ECO changes on purpose:

::

    FAIL  record       19 of 21 items passed, 0 s
            fail exceptions: 1, recorded as 2 (within 0.02)
            fail timed_endpoints: 1.3741e+05, recorded as 1.107e+05 (within 2.21e+03)

With ``scan_en`` free, the ``shift`` mode times the functional D pins as well,
and the case setting of ``scan_en`` in ``shift`` is gone. The ECO's
configuration now has a name of its own (``gateway_ldpc_eco``) and its own rows
in ``runs/signoff.csv``, from a ``--record`` run on the same database, so that
release 1.0's configuration still passes on its own record.

Views
-----

A review of the ECO found that the Liberty views, written from the ``func``
mode, had no arc on ``scan_en`` (``doc/design_review.rst``, E2). One model
written without the case setting moved the early arc of ``out_data[12]`` at SS
from 399.3 to 403.8 ps, 4.5 ps over the views check's tolerance: the timer
credits ``read_slot_copy[0]`` and its placement copy as switching together only
when the scan flops load their functional data. The views now hold a second
model per corner, written from the ``shift`` constraints, and ``make
eco-views-check`` compares both modes at SS, TT and FF. On ``scan_en`` the
models are within 0.05 ps of the layout (setup +476.9 ps, hold +76.6 ps at SS
with the hand-off SDC), and every other arc within 3 ps. With the ``scan_en``
arcs dropped (``tests/cases/checks/model_scan_en_cut.py``) the check fails at
all three corners.

Capture with delays
-------------------

``make scan-capture-timed`` in the ECO's copy (the target ``make eco-capture-timed``)
ran the capture test on the ECO's netlist with an
SDF of the routed database (the kit's cell models with their timing checks),
the test pins changing 0 ns and 1.6 ns after the mean clock arrival at the scan
flops, two patterns at each edge. At SS the clock reached the scan flops at
290.2 ps on average and ``scan_en`` the 26,715 enable pins 134.8 to 1,544.5 ps
after the port; at FF 171.9 ps and 75.5 to 942.8 ps.

::

    scan capture timed: SS, pins 0 ns after the clock (0.2902 ns after the port edge), 0 timing violations, PASS, 2 patterns with 5 capture edges, 26706 of 26706 scan flops compared, 0 mismatches at 0 flops (0 unknown in the netlist), 0 unchecked Xs in the reference, 9 of 9 clock gates both open and closed
    scan capture timed: SS, pins 1.6 ns after the clock (1.8902 ns after the port edge), 0 timing violations, PASS, ...
    scan capture timed: FF, pins 0 ns after the clock (0.1719 ns after the port edge), 0 timing violations, PASS, ...
    scan capture timed: FF, pins 1.6 ns after the clock (1.7719 ns after the port edge), 0 timing violations, PASS, ...

On the routed 1.0 database, with its own extracted wires, the same run at SS
with the pins at 0 ns failed as the timer predicts, at the flop on the port
net (``scan_en`` reached it 7.5 ps after the port):

::

    t        instance                                      cell                check  t_ref    t_event  limit  short_by
    6682299  scan_capture_tb.dut.u_slip.llr_pipe[571]$_DFF_P_  SDFHx1_ASAP7_75t_L  $hold  6682294  6682299  8      3
    scan capture timed: SS, pins 0 ns after the clock (0.2902 ns after the port edge), 3 timing violations, FAIL, ... 2 mismatches at 2 flops (2 unknown in the netlist) ...

The simulation has no derate and no uncertainty, so that miss is 3 ps against
the timer's 62.8 ps.

Not run or not checked
----------------------

- The timed capture ran two patterns at each budget edge, at SS and FF only,
  with the kit's RVT cell models renamed to the LVT and SLVT cells. The
  simulator relaxed 25,961 pairs of negative timing-check limits that cannot
  both hold, and the macros' checks only report.
- The views have not been read by a top-level flow.
