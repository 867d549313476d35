015 Hold cells of the routed engine, by class
=============================================

The routed engine of run 012 holds 11,540 hold cells (instances ``hold*``),
9.6% of its 120,213 cells and 772.8 um2 of its 17,786.6 um2 of cell area.
Counted from the ``hold*`` instances of the frozen databases, 90 came from the
repair at placement, 7,325 from the clock tree stage and 4,125 from global
route. Run 008 gave 8,109 for the clock tree stage of an earlier layout. We
sorted each cell by the endpoints it reaches, looked up what those
endpoints needed before repair, and traced each large class to its cause. No
flow script changed.

Method
------

``flow/hold_cells.tcl`` runs as a stage script of the layout tool, in two
steps. With ``HOLD_STAGE=pre_repair`` it runs ``flow/cts.tcl`` on the placed
database in ``$BUILD_DIR/place`` and stops where the stage's first
``repair_design`` would start, so the SRAM clock buffers, the detailed
placement and the re-read constraints are in. It writes that database to
``pre_repair/`` and the hold slack of all endpoints in four scenes
(functional and shift mode, each at SS and FF, on placement estimates) to
``reports/hold_pre_repair.tsv``. The second step reads a layout (``HOLD_DB``,
by default the final database), extracts it if it is routed, and writes its
tables to ``reports/hold_cells.rpt``.

Each cell's output is followed through buffers, hold cells and inverters to
the first other pins. Inverters are followed because repair often puts hold
cells on both sides of the inverter between a write register's ``QN`` and an
SRAM data pin. A cell whose pins all fall in one class takes that class, and
a cell that reaches two classes counts as shared. Cells in front of logic
gates are of class other, and the script names the endpoint of the worst
hold path through each of them. A cell was needed by the scenes in which any
of its endpoints had less than +6 ps of hold slack before repair, which is
the margin that the flow's repair aims at.

Both steps ran with 4 threads on the flow scripts and constraints of commit
308bdf5, which are those of run 012. They read the frozen databases of run
012 and wrote to a build folder of their own. The pre-repair step took 49 to
72 s in two runs, and the routed layout 43 to 50 s. The clock tree and
placed databases were classified as well (37 s and 29 s), and the
differences between the three give the stage that added each cell.

Cells by class
--------------

Cells by the class of the endpoints they reach, with the stage that added
them. Timed endpoints are the pins of the class that have a hold check.

=============  ======  ==========  =================  ===============  =========  ==========  ============
class          cells   area (um2)  endpoints reached  timed endpoints  placement  clock tree  global route
=============  ======  ==========  =================  ===============  =========  ==========  ============
SRAM addr_in   13      0.83        12                 12               0          3           10
SRAM ce_in     3       0.23        2                  2                0          3           0
SRAM raddr_in  214     18.41       105                105              2          204         8
SRAM ren_in    18      1.56        16                 17               0          16          2
SRAM waddr_in  208     17.82       105                105              0          205         3
SRAM wd_in     552     45.08       421                512              37         487         28
SRAM wdata_in  1,742   145.23      1,087              1,088            50         1,550       142
SRAM we_in     1       0.10        1                  2                0          1           0
SRAM wen_in    33      2.90        17                 17               1          32          0
flop D         1,109   75.99       709                26,689           0          669         440
other          67      3.91        224                -                0          7           60
scan SI        7,523   457.30      5,469              26,706           0          4,145       3,378
shared         57      3.40        0                  -                0          3           54
all            11,540  772.77      8,168              55,349           90         7,325       4,125
=============  ======  ==========  =================  ===============  =========  ==========  ============

The scan inputs take 65% of the cells and 457.3 um2. The SRAM inputs take
2,784 cells and 232.2 um2, of which the write data pins of the two-port
macros alone take 1,742. The functional D pins take 1,109. The 67 cells of
class other stand in front of OAI, AOI, AND, OR, NOR and full-adder inputs,
and the worst hold path through each of them ends at a D pin. The 57 shared
cells reach a scan input together with a D pin, an SRAM data pin or a logic
input. No cell serves an output port or a clock-gate enable. After repair
each class meets hold by +6.8 ps or more in all four scenes, the scan inputs
being the worst.

Endpoints by the number of hold cells on their way:

=============  =====  =====  ===  ==  =  ====  ===
class          1      2      3    4   5  6-10  >10
=============  =====  =====  ===  ==  =  ====  ===
SRAM addr_in   11     1      0    0   0  0     0
SRAM ce_in     1      1      0    0   0  0     0
SRAM raddr_in  7      92     3    1   2  0     0
SRAM ren_in    14     2      0    0   0  0     0
SRAM waddr_in  9      89     7    0   0  0     0
SRAM wd_in     290    120    8    3   0  0     0
SRAM wdata_in  514    515    38   15  5  0     0
SRAM we_in     1      0      0    0   0  0     0
SRAM wen_in    1      16     0    0   0  0     0
flop D         380    253    60   16  0  0     0
other          208    16     0    0   0  0     0
scan SI        3,630  1,569  268  2   0  0     0
=============  =====  =====  ===  ==  =  ====  ===

Cells by master, with their area:

=============  =======  ========  =========  =========  =========  =========  ==========
class          BUFx2 L  BUFx2 SL  HB1xp67 L  HB2xp67 L  HB3xp67 L  HB4xp67 L  area (um2)
=============  =======  ========  =========  =========  =========  =========  ==========
SRAM addr_in   0        0         8          5          0          0          0.83
SRAM ce_in     0        0         1          0          2          0          0.23
SRAM raddr_in  0        0         25         65         30         94         18.41
SRAM ren_in    0        0         3          1          8          6          1.56
SRAM waddr_in  1        0         35         48         31         93         17.82
SRAM wd_in     0        0         113        157        119        163        45.08
SRAM wdata_in  2        1         376        416        267        680        145.23
SRAM we_in     0        0         0          0          0          1          0.10
SRAM wen_in    0        0         2          12         2          17         2.90
flop D         1        0         609        243        236        20         75.99
other          0        0         67         0          0          0          3.91
scan SI        0        0         6,373      1,031      115        4          457.30
shared         0        0         53         3          1          0          3.40
all            4        1         7,665      1,981      811        1,078      772.77
=============  =======  ========  =========  =========  =========  =========  ==========

Repair used HB1xp67 for 6,373 of the 7,523 scan input cells and HB4xp67 for
680 of the 1,742 write data cells. Of the 4,125 cells of global route, 4,045
are HB1xp67.

Before repair
-------------

Hold slack of all endpoints before repair, in functional mode (ps):

=================  =========  ===========  ========  ===========  ========
class              endpoints  under +6 FF  worst FF  under +6 SS  worst SS
=================  =========  ===========  ========  ===========  ========
SRAM addr_in       12         0            7.1       0            40.1
SRAM ce_in         2          1            1.5       0            55.9
SRAM raddr_in      105        105          -37.0     63           -17.2
SRAM ren_in        17         14           -34.7     3            -15.8
SRAM waddr_in      105        104          -35.1     55           -12.0
SRAM wd_in         512        311          -25.8     3            5.2
SRAM wdata_in      1,088      961          -42.4     265          -22.6
SRAM we_in         2          1            -4.6      0            51.6
SRAM wen_in        17         17           -38.7     10           -20.0
clock-gate enable  9          0            159.3     0            298.3
flop D             26,689     289          -25.5     256          -34.2
output port        85         0            42.1      0            91.2
scan SI            26,706     2,678        -32.7     131          -41.4
=================  =========  ===========  ========  ===========  ========

The shift scenes give the same counts and worst slacks as the functional
ones in all classes but the output ports, because the timer checks hold at
``SI`` and at ``D`` in both modes. The Liberty conditions the ``SI`` checks
on ``SE``, but the case analysis on ``scan_en`` does not remove them. No
endpoint was under the margin at SS without being under it at FF too.

=======================================  =====  ===========  ======  =======  ================  =========================
scenes under +6 ps before repair         cells  SRAM inputs  flop D  scan SI  other and shared  of them at the clock tree
=======================================  =====  ===========  ======  =======  ================  =========================
func FF + shift FF                       6,075  1,658        51      4,325    41                4,171
met everywhere                           3,725  316          486     2,908    15                1,847
func FF + func SS + shift FF + shift SS  1,673  810          572     290      1                 1,390
not timed before repair                  67     0            0       0        67                7
=======================================  =====  ===========  ======  =======  ================  =========================

The functional FF scene therefore called for all the cells that any scene
called for, and neither shift scene added a cell of its own. 3,725 cells
(32%) went to endpoints that met +6 ps in all four scenes before repair.
1,847 of them came at the clock tree stage. There the setup repair runs first
in the same repair command and resizes cells on paths that met, which most
likely made some short paths faster. The other 1,878 came at global route,
where the wire estimates change and the stage repairs setup and hold again.
This run does not tell these effects apart.

Clock and path figures
----------------------

The tables give the worst hold path of each endpoint that has hold cells, on
the extracted routed layout. Launch is the early clock arrival at the
launching register, capture the late arrival at the capturing pin, and the
check sees their difference less the CRPR credit (skew seen). The nominal
skew is taken between the midway arrivals, so it leaves out the derates. The
path runs from the launch clock to the endpoint without the cell delay of the
hold cells, while the wires to and from them stay in. Figures are means and
standard deviations in ps.

Functional mode, FF:

=============  ============  =============  ===========  ==========  ============  ==================  ===========  ============  ==========
class          launch clock  capture clock  CRPR credit  skew seen   nominal skew  path without cells  cell delay   Liberty hold  slack
=============  ============  =============  ===========  ==========  ============  ==================  ===========  ============  ==========
SRAM addr_in   144.4 ± 0.9   173.6 ± 0.9    5.0 ± 0.0    24.2 ± 0.5  8.0 ± 0.5     81.5 ± 7.0          38.8 ± 5.5   50.0 ± 0.0    38.1 ± 5.9
SRAM ce_in     146.8 ± 0.5   173.6 ± 0.9    11.2 ± 1.7   15.6 ± 3.0  5.9 ± 1.3     62.3 ± 4.3          46.3 ± 3.6   50.0 ± 0.0    35.0 ± 5.0
SRAM raddr_in  147.0 ± 2.0   184.0 ± 2.4    15.5 ± 3.4   21.5 ± 4.4  14.6 ± 1.6    43.8 ± 9.0          62.8 ± 12.7  50.0 ± 0.0    27.1 ± 6.0
SRAM ren_in    146.7 ± 1.9   183.9 ± 2.5    12.9 ± 6.2   24.3 ± 7.4  14.8 ± 2.2    62.2 ± 14.3         48.0 ± 9.7   50.0 ± 0.0    27.9 ± 8.7
SRAM waddr_in  147.2 ± 2.0   183.9 ± 2.3    16.0 ± 3.2   20.8 ± 4.2  14.4 ± 1.8    43.0 ± 8.1          60.8 ± 9.8   50.0 ± 0.0    25.1 ± 4.3
SRAM wd_in     146.8 ± 2.0   173.7 ± 0.9    12.2 ± 2.2   14.7 ± 3.8  6.0 ± 2.2     57.9 ± 11.4         50.1 ± 10.2  50.0 ± 0.0    35.4 ± 8.8
SRAM wdata_in  146.7 ± 2.0   183.9 ± 2.3    10.7 ± 5.4   26.4 ± 6.3  14.8 ± 2.4    59.9 ± 18.0         56.2 ± 12.2  50.0 ± 0.0    31.7 ± 9.1
SRAM we_in     146.7 ± 0.0   174.5 ± 0.0    9.5 ± 0.0    18.3 ± 0.0  6.9 ± 0.0     58.9 ± 0.0          49.4 ± 0.0   50.0 ± 0.0    32.0 ± 0.0
SRAM wen_in    147.3 ± 1.6   183.9 ± 2.3    15.8 ± 4.1   20.8 ± 5.1  14.2 ± 1.7    41.2 ± 6.5          63.1 ± 6.2   50.0 ± 0.0    25.5 ± 3.9
flop D         146.5 ± 2.1   168.7 ± 4.4    4.3 ± 4.2    17.9 ± 4.8  2.6 ± 3.6     43.5 ± 5.2          26.9 ± 15.6  5.7 ± 1.0     27.1 ± 5.6
scan SI        146.6 ± 2.1   169.1 ± 2.9    7.2 ± 3.0    15.3 ± 4.8  0.6 ± 3.8     35.0 ± 5.6          20.0 ± 7.6   6.3 ± 0.6     25.4 ± 5.5
=============  ============  =============  ===========  ==========  ============  ==================  ===========  ============  ==========

Functional mode, SS:

=============  ============  =============  ===========  ===========  ============  ==================  ============  ============  ============
class          launch clock  capture clock  CRPR credit  skew seen    nominal skew  path without cells  cell delay    Liberty hold  slack
=============  ============  =============  ===========  ===========  ============  ==================  ============  ============  ============
SRAM addr_in   245.7 ± 1.4   296.9 ± 0.2    9.3 ± 0.0    41.9 ± 1.6   13.9 ± 1.7    141.2 ± 17.2        80.7 ± 12.1   50.0 ± 0.0    122.0 ± 13.1
SRAM ce_in     249.3 ± 1.6   296.9 ± 0.2    19.4 ± 2.9   28.2 ± 4.3   11.1 ± 1.5    121.2 ± 7.3         93.6 ± 6.8    50.0 ± 0.0    128.6 ± 9.8
SRAM raddr_in  247.4 ± 2.3   315.8 ± 2.7    27.1 ± 5.9   41.3 ± 7.4   29.1 ± 2.2    84.8 ± 16.3         122.9 ± 25.0  50.0 ± 0.0    108.4 ± 14.0
SRAM ren_in    247.4 ± 2.3   315.7 ± 2.8    22.8 ± 10.5  45.5 ± 11.5  28.8 ± 2.4    116.1 ± 26.2        99.3 ± 21.9   50.0 ± 0.0    112.0 ± 17.5
SRAM waddr_in  247.5 ± 2.3   315.7 ± 2.5    28.0 ± 5.5   40.3 ± 7.1   29.0 ± 2.2    83.8 ± 15.7         118.9 ± 18.9  50.0 ± 0.0    104.4 ± 10.1
SRAM wd_in     248.5 ± 3.4   296.9 ± 0.2    21.3 ± 3.9   27.1 ± 6.4   11.8 ± 3.6    110.5 ± 21.8        101.8 ± 20.6  50.0 ± 0.0    127.2 ± 19.5
SRAM wdata_in  246.9 ± 2.3   315.7 ± 2.6    19.0 ± 9.2   49.8 ± 10.3  29.5 ± 2.8    112.8 ± 31.2        113.2 ± 22.6  50.0 ± 0.0    118.2 ± 19.0
SRAM we_in     247.9 ± 0.0   296.7 ± 0.0    16.6 ± 0.0   32.3 ± 0.0   12.4 ± 0.0    113.9 ± 0.0         98.1 ± 0.0    50.0 ± 0.0    121.8 ± 0.0
SRAM wen_in    247.8 ± 2.7   315.7 ± 2.6    27.7 ± 7.1   40.1 ± 8.1   28.6 ± 1.9    80.6 ± 12.7         123.5 ± 11.3  50.0 ± 0.0    106.0 ± 9.9
flop D         246.6 ± 2.7   285.1 ± 5.0    8.0 ± 7.8    28.9 ± 6.8   2.6 ± 3.5     82.3 ± 10.1         48.3 ± 25.5   2.1 ± 6.7     67.9 ± 11.7
scan SI        247.4 ± 2.8   286.3 ± 3.6    12.9 ± 5.1   26.0 ± 6.6   0.4 ± 4.5     68.5 ± 11.4         39.8 ± 15.1   9.9 ± 1.3     64.3 ± 13.8
=============  ============  =============  ===========  ===========  ============  ==================  ============  ============  ============

Func FF slack of the same endpoints before repair, after the clock tree stage
(clock tree database, placement estimates) and routed:

=============  =========  =============  ==========================  ==========  ===================
class          endpoints  before repair  after the clock tree stage  routed      cell delay, routed
=============  =========  =============  ==========================  ==========  ===================
SRAM addr_in   12         23.8 ± 12.1    37.1 ± 3.1                  38.1 ± 5.9  38.8 ± 5.5
SRAM ce_in     2          4.5 ± 3.0      33.1 ± 4.6                  35.0 ± 5.0  46.3 ± 3.6
SRAM raddr_in  105        -23.6 ± 7.9    25.3 ± 3.7                  27.1 ± 6.0  62.8 ± 12.7
SRAM ren_in    16         -13.3 ± 14.7   27.8 ± 6.9                  27.9 ± 8.7  48.0 ± 9.7
SRAM waddr_in  105        -22.5 ± 7.3    24.2 ± 3.9                  25.1 ± 4.3  60.8 ± 9.8
SRAM wd_in     421        -3.7 ± 12.1    30.1 ± 6.6                  35.4 ± 8.8  50.1 ± 10.2
SRAM wdata_in  1087       -11.7 ± 14.8   30.0 ± 7.3                  31.7 ± 9.1  56.2 ± 12.2
SRAM we_in     1          -4.6 ± 0.0     28.8 ± 0.0                  32.0 ± 0.0  49.4 ± 0.0
SRAM wen_in    17         -21.5 ± 8.1    25.6 ± 3.3                  25.5 ± 3.9  63.1 ± 6.2
flop D         709        1.4 ± 17.4     19.3 ± 3.1                  27.1 ± 5.6  26.9 ± 15.6
scan SI        5469       5.8 ± 6.5      18.9 ± 4.5                  25.4 ± 5.5  20.0 ± 7.6
=============  =========  =============  ==========================  ==========  ===================

The SRAM clock pins against the registers that launch into them, as midway
arrivals (nominal) and as the checks see them:

====================================  =====  ============  ======================  ==========  ==========  ==========  ===========
macro                                 cells  clock pin FF  registers FF            nominal FF  seen FF     nominal SS  seen SS
====================================  =====  ============  ======================  ==========  ==========  ==========  ===========
g_delay_line[0].u_delay_line.u_macro  155    175.0         159.1 (155.3 to 162.5)  15.9        33.2 ± 1.1  33.9        63.7 ± 1.8
g_delay_line[1].u_delay_line.u_macro  135    172.8         157.6 (154.2 to 160.3)  15.3        24.7 ± 3.5  30.0        46.8 ± 5.2
g_delay_line[2].u_delay_line.u_macro  120    171.4         156.6 (153.3 to 164.3)  14.8        24.4 ± 5.3  29.9        47.0 ± 8.4
g_delay_line[3].u_delay_line.u_macro  177    177.8         160.2 (154.9 to 164.2)  17.6        26.4 ± 6.4  32.4        47.2 ± 9.6
g_delay_line[4].u_delay_line.u_macro  146    170.8         157.2 (154.6 to 162.5)  13.6        20.2 ± 3.0  28.2        40.1 ± 6.5
g_delay_line[5].u_delay_line.u_macro  151    168.0         156.6 (154.3 to 158.0)  11.4        15.8 ± 1.0  25.8        33.7 ± 1.6
g_posterior[0].u_posterior.u_macro    118    171.4         156.3 (154.1 to 159.0)  15.0        23.8 ± 3.0  29.9        45.5 ± 5.2
g_posterior[1].u_posterior.u_macro    102    171.3         157.4 (154.1 to 160.6)  13.9        25.4 ± 3.3  28.4        48.6 ± 6.9
g_posterior[2].u_posterior.u_macro    99     172.6         158.5 (156.5 to 160.6)  14.1        29.9 ± 3.2  29.6        56.8 ± 6.1
g_posterior[3].u_posterior.u_macro    137    172.0         158.0 (152.8 to 160.4)  14.0        29.3 ± 5.5  30.5        57.1 ± 9.8
g_posterior[4].u_posterior.u_macro    96     171.1         156.7 (153.4 to 160.1)  14.4        28.9 ± 4.1  30.5        55.8 ± 8.3
g_posterior[5].u_posterior.u_macro    100    173.0         156.6 (153.6 to 160.3)  16.4        31.7 ± 5.6  27.3        53.7 ± 7.5
g_posterior[6].u_posterior.u_macro    126    173.6         157.1 (153.1 to 159.8)  16.5        32.2 ± 5.0  28.1        55.2 ± 6.1
u_check_state_0.u_macro               158    174.2         159.6 (155.3 to 164.3)  14.5        21.4 ± 3.3  29.3        40.4 ± 5.0
u_check_state_1.u_macro               163    174.7         160.2 (155.2 to 164.0)  14.5        20.2 ± 3.6  28.8        38.7 ± 5.1
u_check_state_2.u_macro               102    171.5         157.7 (155.0 to 159.0)  13.8        20.5 ± 2.9  27.9        40.1 ± 5.3
u_llr_banks.u_llr_bank_0.u_macro      247    162.4         157.0 (151.0 to 160.8)  5.4         14.1 ± 4.7  12.1        27.5 ± 8.1
u_llr_banks.u_llr_bank_1.u_macro      336    164.0         157.4 (152.7 to 160.7)  6.6         15.6 ± 3.4  11.7        27.5 ± 5.6
u_slip.u_slip_belief.u_macro          131    171.2         157.3 (155.0 to 160.3)  13.9        25.8 ± 6.3  29.2        50.0 ± 11.4
====================================  =====  ============  ======================  ==========  ==========  ==========  ===========

The scan links are grouped by where their two flops sit in the clock tree.
A link runs from a
flop's ``QN`` through repeaters to the next flop's ``SI``. Shared cells count
with each link they reach.

=========================  ======  ==================  =================  ==============  =============  ============  ======================
link                       links   padded, clock tree  cells, clock tree  padded, routed  cells, routed  nominal skew  skew seen where padded
=========================  ======  ==================  =================  ==============  =============  ============  ======================
same leaf net              13,335  1                   1                  4               10             0.0 ± 0.3     0.3 ± 0.2
other leaf net, same gate  7,511   396                 396                963             1,113          0.0 ± 1.7     11.6 ± 3.9
across clock gates         5,844   3,727               3,727              4,486           6,424          0.0 ± 4.1     16.1 ± 4.6
from a scan_in port        16      16                  24                 16              33             -             -
=========================  ======  ==================  =================  ==============  =============  ============  ======================

Causes
------

Scan inputs. The chains are stitched by location in 16 strips, so 5,844 of
the 26,706 links (22%) join flops under different clock gates, or a gated
flop and one of the free tree. Those links took 6,424 of the 7,580 cells on
scan inputs. Their nominal skew is zero, but the common clock path of two
such flops ends near the root, above the clock gates. The derates of 5% then
act on the 110 to 130 ps of clock path below that point on each side, and
the check sees 16 ps. With 8 ps of uncertainty, a Liberty hold of about 6 ps
and the margin of 6 ps, a direct ``QN`` to ``SI`` path of 35 ps falls a few
ps short. Links within one leaf net took 10 cells in 13,335. The cause is the
stitch order. Ordering each chain by clock gate and then by leaf net would
leave a few dozen crossings, at the cost of longer scan wires. At the rate of
the links within one gate (0.15 cells a link) we estimate about 5,000 fewer
cells on the scan inputs. That was not run.

SRAM inputs. The macros' Liberty asks for a flat 50 ps of hold at each
input. On top of that, the clock pins of the two-port macros arrive 11 to
18 ps (nominal) after the registers that launch into them at FF, and 26 to
34 ps at SS. Each macro's own BUFx8 sits at the depth of the leaf buffers but
drives the 50 fF of a two-port macro's two clock pins, so it is slower than
a leaf buffer. A macro and its write registers also share little of the
tree, and the checks see 14 to 33 ps of skew. The single-port LLR banks, with
one clock pin and a lag of 5 to 7 ps, still took 583 cells, so the library
figure is the larger part. One write data path at FF before repair
(``report_checks`` on the pre-repair database), launch and capture clock
lines in turn::

     23.7  147.7 ^ clkbuf_leaf_346_clk/Y (BUFx8_ASAP7_75t_L)
      0.5  148.2 ^ g_posterior[4].u_posterior.write_data_q[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     45.2  193.4 ^ g_posterior[4].u_posterior.write_data_q[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     21.8  215.2 v _138913_/Y (INVx2_ASAP7_75t_L)
     12.0  227.1 v g_posterior[4].u_posterior.u_macro/wdata_in[38] (fakeregfile_64x64)
    ...
     29.5  143.4 ^ clkbuf_5_31__f_clk/Y (BUFx12_ASAP7_75t_L)
     38.2  181.6 ^ macro_clock_buffer_10/Y (BUFx8_ASAP7_75t_L)
      5.5  187.1 ^ g_posterior[4].u_posterior.u_macro/wclk (fakeregfile_64x64)
      8.0  195.1   clock uncertainty
     -5.0  190.1   clock reconvergence pessimism
     50.0  240.1   library hold time
    ...
          -12.9   slack (VIOLATED)

Taking each macro clock from a higher net of the tree, so that the pin leads
its registers, would remove much of the class, at a cost in setup at the SRAM
inputs that this run did not measure. The 50 ps is that of the kit's
typical-only SRAM model, so all SRAM figures here are estimates.

D pins. The 1,109 cells sit on short register-to-register paths, whose skew
seen is 17.9 ps at FF against a nominal 2.6 ps. The cause is again the
derates on the part of the clock path that the two registers do not share,
in the clock tree. 572 of these cells were needed at SS as well.

Choice of delay cell. Padded endpoints end well above the margin, at
+25.4 ps on the scan inputs and +25 to +38 ps on the SRAM inputs. At a scan
input the deficit was a few ps, while the smallest delay cell of the kit adds
13.7 ps at 1 fF and 23.7 ps at 4 fF, so one cell already overshoots. The
global route stage then raised the cells on crossing links from 3,727 to
6,424, almost all HB1xp67. At the SRAM inputs the clock tree database shows
the same surplus (30.0 ps at ``wdata_in``) as the routed one (31.7 ps), so it
comes from the cells that repair chose at that stage and not from routing.
573 of the 1,087 write data pins took two or more cells.

Delay cells of the kit
----------------------

The ASAP7 kit has no dedicated delay cell. The hold buffers HB1xp67 to
HB4xp67 and the small buffers can serve, with these delays (mean of rise and
fall, 10 ps input slew) and areas from the NLDM Liberty:

=======  ==========  ============  ============  =============  ============  ========================
cell     area (um2)  FF LVT, 1 fF  FF LVT, 4 fF  FF SLVT, 1 fF  SS LVT, 1 fF  ps per um2, FF LVT, 1 fF
=======  ==========  ============  ============  =============  ============  ========================
HB1xp67  0.0583      13.7          23.7          12.0           24.8          235
HB2xp67  0.0729      20.2          31.0          17.8           37.5          277
HB3xp67  0.0875      27.5          39.0          24.1           51.8          314
HB4xp67  0.1021      35.6          48.0          31.2           67.7          349
BUFx2    0.0729      12.4          15.7          11.0           21.5          170
BUFx3    0.0875      11.4          13.7          10.1           19.3          130
BUFx4    0.1021      17.0          17.9          15.4           29.6          167
=======  ==========  ============  ============  =============  ============  ========================

HB4xp67 gives the most delay per area, and HB1xp67 the smallest step. The
RVT and SRAM-Vt versions give more delay for the same area (HB4xp67 43.2 ps
and 52.7 ps at FF and 1 fF), but the flow reads only the LVT and SLVT
libraries. The flow's ``set_dont_use`` (``DFF*``, ``SDFL*``, ``DHLx*``,
``DLLx*``, ``ICG*``) bars none of the cells above. The kit's own platform
setup would bar all four hold buffers (its don't-use list holds ``*xp*``)
and names BUFx2 as its hold cell, but the flow does not read that setup.

What was run and what was not
-----------------------------

Only the analysis above was run. No re-stitch, clock change or other delay
cell was tried, so the savings named under causes are estimates from these
tables. The pre-repair state is the one before the stage's first
``repair_design``, on placement estimates as the stage's repair sees it, and
the setup repair inside the repair command is not separated from hold repair.
The split by stage comes from comparing databases, so a cell that changed
class between them counts where it ended. The delay table comes from a one-off
reading of the Liberty tables at one slew and two loads, not from a project
script. The worst setup slack of the pre-repair state (-231.2 ps at SS, at the
slip clock gate's enable) was not looked into.
