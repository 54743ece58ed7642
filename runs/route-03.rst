Route 03: fences sized to their cells, zero global-routing overflow, and the recorded run
=========================================================================================

Route 02 ended global routing with 6 gcell edges one track over their reserve, in a band over the frame
parser's storage and lane 0's deskew buffer. Its placement shows why. Each lane end was a fence of the
whole core height that the detailed placer kept every other cell out of, so the west end stood 15% full
and the east end 19%, while the centre packed 59 to 61% at the placer's target of 0.60. The frame parser,
whose 144-dword router FIFO is a quarter of the block's cell area, had been split in two around lane 0's
deskew buffer, which the placer had pulled west towards the bonding logic and the frame parser.

We changed the floorplan, not the router's settings:

- Each lane end's fence now rises from the south edge, beside the lane pins, only as far as its cells
  need at a fence density of 50%: 30.00 x 22.95 um in the west and 45.00 x 29.43 um in the east. The room
  above each fence belongs to the centre. Each fence gets a clock tap of its own at its centre, 25 ps ahead
  of the latest column tap.
- Deskew and bonding stand in a third fence at the centre of the logic band, 61.45 x 34.56 um, as the plan
  had them. The frame parser then keeps the west half of the band whole.
- The placer aims at the fence density, 0.50, since the cells need 46% of the free area.
- The router FIFO's flops keep three free sites on each side in global placement. Their read-multiplexer
  nets run 20 to 47 um up and down the core, and with the fences alone one or two edges in the FIFO stayed
  over.

Two further changes went into the same build. Hold repair aims at zero slack over the constraints' 8 ps
uncertainty and may use the kit's hold cells, which runs/hold-buffers.rst derives. The scan stitching puts a
port buffer on every scan input and output, after sign-off's port-buffer check failed on scan_out[1] and
scan_out[5] of one trial layout and on scan_in[4] of the next. It also names its nets apart from cells and
ports, so the clock-tree hook no longer renames them and only checks for such names.

Trials at global route
----------------------

Each trial ran the flow from the floorplan to global routing and its repair. "First" is the route before the
repair at global route, "final" the route after it. All trials but B, C and J ran on eight threads; those
three ran on seven, and J repeated exactly on eight.

=====  ===========================================================  =========  =========  ========  =========
Trial  Change                                                       First      Final      Tightest  Die over
                                                                    (edges)    (edges)    area      100%
=====  ===========================================================  =========  =========  ========  =========
02     route 02, the recorded build before this work                            6          117%      14.4%
A      lane fences in the south corners, own taps, density 0.60     18         21         117%      7.2%
B      A at density 0.50                                            2          2          115%      3.9%
C      B with the deskew and bonding fence                          0          0          116%      3.7%
D      C at density 0.60                                            0          1          117%      5.1%
E      C, lane taps 25 ps early (commit f2129a2)                    0          1          114%      3.6%
F      E with a hold margin of 3 ps                                 1          1          114%      not kept
G      E at density 0.47                                            1          1          113%      3.0%
H      E with M7 grid straps of 0.288 um                            3          2          114%      4.0%
I      E with M7 grid straps at a pitch of 32.64 um                 2          2          114%      3.5%
J      E with two free sites beside each FIFO flop (75727ab)        0          0          107%      0.4%
K      J with hold repair at zero margin and hold cells (e011b8e)   0          0          110%      2.0%
L      K with scan input buffers (a65ed9a)                          1          1          112%      1.9%
M      L with three free sites (1269cb4)                            0          0          111%      0.8%
N      M with lane-end taps that never pass their target            0          0          111%      0.9%
O      N with the Gray bound set before the repair after the tree   0          2          112%      0.9%
P      N with the hold cells freed for hold repair only             0          4          115%      0.7%
03     N with an ECO on the routed wires (2c2103e), the recorded    0          0          111%      0.9%
       build
=====  ===========================================================  =========  =========  ========  =========

Setup was met at every trial's global route and hold stood at +3 to +11 ps after its repair. Lower
placement density (G) and a lighter M7 grid (H, I) left an edge over: the overflowing edges of E to I all
lay in the router FIFO, where no grid strap stood at trial I, and the nets through them were the FIFO
flops' outputs into the read multiplexers. From K on, the tightest gcells lay west of the receive buffer's
channel instead. The figures come from each trial's global-route log (the router's overflow lines and the
final congestion report).

Trial M was routed, and its sign-off run passed every check it reached before it was stopped (all but
mutants, goals, faults and record). Two of our own checks then moved
the other way than this work should: the lane-end registers' clock reached 289.0 ps at SS against the
planned 280 ps, because each lane tap's delay buffers overshot their target by up to half a buffer, and the
worst Gray pointer bit took 218.0 ps against route 02's 207.6 ps. A lane tap now keeps the last buffer count
that stays ahead of its target (N). A Gray bound of 160 ps set before the repair after the tree moved that
repair's cells enough that global routing ended 2 edges over (O), so the bound is applied by an ECO on the
extracted wires instead, which only resizes cells and leaves the routes of global routing as they were.

The first sign-off timing of N showed the worst tx output at +27.3 ps of setup at SS, against route 02's
+49.1 ps. Repair had sized some tx output port buffers down to HB1xp67 hold cells, once the hold cells were
no longer barred (output395 took 70.3 ps where route 02's BUFx2 took 41.6 ps). Freeing the hold cells for
hold repair alone moved that repair's cells enough that global routing ended 4 edges over (P). The same ECO
therefore also bars the hold cells and times the tx outputs against 45 ps more output delay while it
resizes, which sized their port buffers back up; in all it resized 111 cells.

Region densities
----------------

Placed density of each region over its free area, from the floorplan check on the detailed placement. The
specification now holds every region between 35% and 55%, and the same check on route 02's placement fails
seven items, among them both lane ends and both parts of the centre.

====================================  ========  ========
Region                                Route 02  Route 03
====================================  ========  ========
west lane end (whole 30 um strip)     15.1%     43.2%
east lane end (whole 45 um strip)     19.3%     49.5%
lane0_end fence                       15.1%     50.3%
lane1_end fence                       19.3%     50.8%
deskew_bond fence                     none      51.0%
logic band above the SRAM row         59.5%     47.4%
SRAM row and its channels             59.1%     45.0%
whole core                            46.6%     46.6%
====================================  ========  ========

Placement and congestion
------------------------

Cells are coloured by unit where their name tells it (frame parser green, deskew orange, lane logic red,
replay buffer dark red, receive buffer blue, receive link cyan, credits magenta, framing olive, register
interface pale), logic that the flat netlist names after no unit is grey, the fences are outlined and the
SRAMs are dark grey. The congestion maps show, for each gcell, the global route's guide demand over the
physical tracks, the worse of the two directions, from green through red to magenta above 100%. They are an
estimate from the guides, which cover more than the wires, and not the router's own count. ``make maps``
draws both for the current layout with scripts/layout_maps.py.

.. image:: ../doc/images/placement-route02.png

.. image:: ../doc/images/placement-route03.png

.. image:: ../doc/images/congestion-route02.png

.. image:: ../doc/images/congestion-route03.png

The recorded run
----------------

The layout was built with `make layout` at eight threads on commit 2c2103e (synthesis to GDS in about four
minutes), and the whole sign-off command ran on it with ``-j 8 --record`` in about 23 minutes. Its figures
are in runs/signoff.csv.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       28 of 28 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS silistra_dll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks on the same layout (`make clock-report own-checks`) all passed. Clocks, at SS and
FF in func mode (scan mode gives the same figures), in ps:

=========  ======  ==============  ======  =============  ==============  ======  =============
Clock      Sinks   Insertion, SS   Skew    Lane ends, SS  Insertion, FF   Skew    Lane ends, FF
=========  ======  ==============  ======  =============  ==============  ======  =============
core_clk   15,238  209.7 to 296.2  53.8    254.7          128.6 to 181.1  33.7    155.5
rx_clk0    633     110.7 to 144.3  10.8    137.9          64.1 to 85.6    9.8     77.3
rx_clk1    633     114.1 to 162.5  24.5    141.4          62.4 to 98.1    24.3    75.6
hclk       76      54.0 to 65.7    1.4                    30.3 to 36.6    1.3
=========  ======  ==============  ======  =============  ==============  ======  =============

::

    u_lane_rx0.write_gray_q    worst 134.0 ps (limit 640), spread 20.9 ps (limit 200): pass
    u_lane_rx0.read_gray_q     worst 142.6 ps (limit 640), spread 30.5 ps (limit 200): pass
    u_lane_rx1.write_gray_q    worst 131.2 ps (limit 640), spread 22.2 ps (limit 200): pass
    u_lane_rx1.read_gray_q     worst 145.4 ps (limit 640), spread 35.4 ps (limit 200): pass
    vt_share: PASS: SLVT share 4.8%, limit 25%
    XCHECK PASS no control output unknown from core cycle 48 to 737
    SCAN PASS all 16 chains

The lane ports, timed in openroad on sign-off's database and extraction with the functional constraints
(worst slack over each group of ports, in ps):

=========================  ========  ========
Ports and check            Route 02  Route 03
=========================  ========  ========
tx outputs, setup, SS      +49.0     +52.0
tx outputs, hold, FF       +182.8    +176.4
rx inputs, setup, SS       +309.2    +286.6
rx inputs, hold, FF        +30.2     +25.9
=========================  ========  ========

The rx inputs lost 4.3 ps of hold and 22.6 ps of setup because their hold buffering was cut to what the
budget needs (runs/hold-buffers.rst: about one buffer a bit over the need before). The recovered clocks
reach the input registers about 50 ps earlier at SS than in route 02, which would have given hold margin
back had the buffering stayed.

================================  ==============  ==============  =========
Figure                            Route 02        Route 03        Limit
================================  ==============  ==============  =========
global-routing overflow           6 edges         0               0
setup slack, func, SS             +49.1 ps        +29.7 ps        0
setup slack, scan, SS             +155.3 ps       +163.7 ps       0
hold slack, FF                    +8.0 ps         +4.0 ps         0
core_clk skew, own script, SS     33.6 ps         53.8 ps         80 ps
core_clk insertion, SS            289.6 ps        296.2 ps        350 ps
lane-end insertion, SS            267.2 ps        254.7 ps        280 ps
Gray buses, worst and spread      207.6, 67.1 ps  145.4, 35.4 ps  640, 200
clock skew (sign-off's figure)    29 ps           51 ps           80 ps
static IR drop, VDD               1.11%           2.22%           3%
power, workload, TT (estimate)    80.3 mW         79.5 mW         none
hold buffers in the netlist       2,883           2,314           none
placed instances                  48,429          47,790          none
utilization, routed               57.5%           56.7%           none
================================  ==============  ==============  =========

The worst setup path is now inside the receive link layer, a CRC check into its frame classification,
rather than a tx output. The core_clk skew rose because the lane-end registers now sit 25 ps or more ahead
of the latest column tap on taps of their own. The drop on VDD doubled: its worst point lies at the foot
of the deskew and bonding fence, just above the SRAM row, where the fence's storage and its clock buffers
stand at 51% density over rows whose rails the macros interrupt. It stays within the 3%. The power and IR
figures count 5 mW for each SRAM and are estimates.

Worst setup path of each clock in func mode at SS (generated by scripts/path_excerpts.py from signoff/silistra_dll/timing/func/SS/setup.rpt):

::

    core_clk: u_rx_dll.crc_q[4]$_DFFE_PP_ -> u_rx_dll.fin_class_q[0]$_DFFE_PP_, slack +29.7 ps
       delay     time   (ps)
         0.9    288.3 ^ u_rx_dll.crc_q[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       117.1    405.4 v u_rx_dll.crc_q[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        44.9    450.3 ^ _43255_/Y (INVx1_ASAP7_75t_SL)
        42.1    492.3 ^ _43258_/Y (AND4x1_ASAP7_75t_L)
        23.9    516.2 ^ _43259_/Y (AND3x1_ASAP7_75t_SL)
        26.3    542.6 ^ _43265_/Y (AND4x1_ASAP7_75t_SL)
        36.7    579.3 ^ _43274_/Y (AO22x1_ASAP7_75t_SL)
        13.7    593.0 v _43278_/Y (AOI21x1_ASAP7_75t_SL)
        41.9    634.9 v _43282_/Y (OR2x2_ASAP7_75t_SL)
        41.9    676.8 v _61629_/Y (AO32x1_ASAP7_75t_L)
        39.4    716.2 v _61631_/Y (OR2x2_ASAP7_75t_R)
        42.2    758.5 v _61634_/Y (AO331x1_ASAP7_75t_L)
        42.9    801.4 v _61638_/Y (OA211x2_ASAP7_75t_L)
        35.6    837.0 v _61642_/Y (AO221x1_ASAP7_75t_L)
        41.6    878.5 v _61647_/Y (AO331x1_ASAP7_75t_L)
        31.1    909.7 v _61655_/Y (AO221x1_ASAP7_75t_SL)
        34.1    943.7 v _61664_/Y (OA332x1_ASAP7_75t_SL)
        13.1    956.8 ^ _61665_/Y (INVx1_ASAP7_75t_SL)
        23.0    979.9 ^ _61668_/Y (AO32x1_ASAP7_75t_SL)
         0.0    979.9 ^ u_rx_dll.fin_class_q[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       800.0    800.0   clock core_clk (rise edge)
         0.0    800.0   clock source latency
         0.9   1044.5 ^ u_rx_dll.fin_class_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       -24.0   1020.5   clock uncertainty
        21.6   1042.1   clock reconvergence pessimism
       -32.5   1009.6   library setup time

    rx_clk0: u_lane_rx0.u_sync_read_gray.q[3]$_DFF_P_ -> u_lane_rx0.above_target_q$_DFF_P_, slack +219.6 ps
       delay     time   (ps)
         1.0    139.7 ^ u_lane_rx0.u_sync_read_gray.q[3]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_SL)
        54.6    194.3 ^ u_lane_rx0.u_sync_read_gray.q[3]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
        17.4    211.7 v remap5290/Y (INVx1_ASAP7_75t_R)
        59.7    271.4 ^ remap5291/Y (XOR2x2_ASAP7_75t_R)
        40.7    312.2 v _63527_/Y (XOR2x2_ASAP7_75t_L)
        44.7    356.9 v remap5294/Y (XNOR2x1_ASAP7_75t_R)
        46.8    403.6 ^ _63529_/Y (XOR2x2_ASAP7_75t_L)
        18.1    421.8 v _63530_/Y (NOR2x1_ASAP7_75t_L)
        37.2    458.9 ^ _63531_/CON (FAx1_ASAP7_75t_R)
        30.1    489.0 v _63532_/Y (INVx1_ASAP7_75t_R)
        38.8    527.8 ^ _63533_/CON (FAx1_ASAP7_75t_L)
        57.6    585.4 v _63534_/SN (FAx1_ASAP7_75t_L)
        30.9    616.3 ^ _63535_/Y (INVx1_ASAP7_75t_R)
        40.1    656.3 ^ _63538_/Y (AO331x1_ASAP7_75t_L)
         0.1    656.4 ^ u_lane_rx0.above_target_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       799.8    799.8   clock rx_clk0 (rise edge)
         0.0    799.8   clock source latency
         0.9    915.7 ^ u_lane_rx0.above_target_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       -24.0    891.7   clock uncertainty
        18.1    909.7   clock reconvergence pessimism
       -33.7    876.0   library setup time

    rx_clk1: u_lane_rx1.u_sync_read_gray.q[3]$_DFF_P_ -> u_lane_rx1.above_target_q$_DFF_P_, slack +232.7 ps
       delay     time   (ps)
         2.2    149.1 ^ u_lane_rx1.u_sync_read_gray.q[3]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_SL)
        55.3    204.4 ^ u_lane_rx1.u_sync_read_gray.q[3]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
        17.6    222.0 v remap5288/Y (INVx1_ASAP7_75t_R)
        63.3    285.3 ^ remap5289/Y (XOR2x2_ASAP7_75t_R)
        55.7    341.0 v remap5293/Y (XOR2x2_ASAP7_75t_R)
        56.2    397.2 ^ remap5299/Y (XOR2x2_ASAP7_75t_R)
        23.8    421.0 v remap5300/Y (NOR2x1_ASAP7_75t_R)
        31.0    452.1 ^ _63517_/CON (FAx1_ASAP7_75t_L)
        29.5    481.5 v _63518_/Y (INVx1_ASAP7_75t_R)
        38.0    519.6 ^ _63519_/CON (FAx1_ASAP7_75t_L)
        57.6    577.1 v _63520_/SN (FAx1_ASAP7_75t_L)
        30.9    608.1 ^ _63521_/Y (INVx1_ASAP7_75t_R)
        43.5    651.5 ^ _63524_/Y (AO331x1_ASAP7_75t_L)
         0.2    651.7 ^ u_lane_rx1.above_target_q$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       799.8    799.8   clock rx_clk1 (rise edge)
         0.0    799.8   clock source latency
         2.1    921.4 ^ u_lane_rx1.above_target_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       -24.0    897.4   clock uncertainty
        20.8    918.2   clock reconvergence pessimism
       -33.8    884.3   library setup time

    hclk: haddr[0] -> u_ahb_slave.req_toggle$_DFFE_PP_, slack +640.8 ps
       delay     time   (ps)
         6.8   1323.6 v haddr[0] (in)
        39.6   1363.3 v input26/Y (HB1xp67_ASAP7_75t_R)
        65.0   1428.3 v _55695_/Y (OR5x1_ASAP7_75t_R)
        78.9   1507.1 v _55697_/Y (OR5x1_ASAP7_75t_R)
        20.4   1527.5 ^ _55698_/Y (INVx1_ASAP7_75t_R)
        77.0   1604.5 ^ _55699_/Y (AND3x1_ASAP7_75t_R)
        77.4   1681.8 v _55700_/Y (INVx1_ASAP7_75t_R)
        70.4   1752.2 v _63428_/Y (OA211x2_ASAP7_75t_R)
        15.0   1767.2 ^ _63429_/Y (INVx1_ASAP7_75t_R)
        35.6   1802.8 ^ _63431_/Y (AO32x1_ASAP7_75t_R)
         0.0   1802.8 ^ u_ahb_slave.req_toggle$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      2500.0   2500.0   clock hclk (rise edge)
         0.0   2500.0   clock source latency
         1.0   2555.6 ^ u_ahb_slave.req_toggle$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       -75.0   2480.6   clock uncertainty
         0.0   2480.6   clock reconvergence pessimism
       -36.9   2443.6   library setup time

Worst setup path in scan mode at SS (generated by scripts/path_excerpts.py from signoff/silistra_dll/timing/scan/SS/setup.rpt):

::

    path delay: u_lane_rx1.g_entry[6].word_q[8]$_DFF_P_ -> u_lane_rx1.lane_data[8]$_DFFE_PP_, slack +163.7 ps
       delay     time   (ps)
         0.0      0.0 ^ u_lane_rx1.g_entry[6].word_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       132.3    132.3 v u_lane_rx1.g_entry[6].word_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        83.3    215.5 v _45751_/Y (OA332x1_ASAP7_75t_R)
        57.7    273.3 v _45753_/Y (OA211x2_ASAP7_75t_R)
        63.1    336.4 v _45755_/Y (OA211x2_ASAP7_75t_R)
        43.3    379.8 v _45756_/Y (AND3x1_ASAP7_75t_L)
        25.4    405.1 ^ _45757_/Y (INVx1_ASAP7_75t_R)
        37.8    442.9 ^ _45758_/Y (AO32x1_ASAP7_75t_R)
         0.0    443.0 ^ u_lane_rx1.lane_data[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
       640.0    640.0   max_delay
       -33.3    606.7   library setup time

Worst hold path at FF (func; scan mode gives the same path) (generated by scripts/path_excerpts.py from signoff/silistra_dll/timing/func/FF/hold.rpt):

::

    core_clk: u_deskew0.g_entry[9].data_q[4]$_DFF_P_ -> u_deskew0.g_entry[10].data_q[25]$_DFF_P_, slack +4.0 ps
       delay     time   (ps)
         6.3    151.6 ^ u_deskew0.g_entry[9].data_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        40.3    191.9 v u_deskew0.g_entry[9].data_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         0.1    192.0 v u_deskew0.g_entry[10].data_q[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
         0.0      0.0   clock core_clk (rise edge)
         0.0      0.0   clock source latency
         1.3    188.3 ^ u_deskew0.g_entry[10].data_q[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         8.0    196.3   clock uncertainty
       -12.7    183.6   clock reconvergence pessimism
         4.3    187.9   library hold time


What was not run or is left open
--------------------------------

- The breakdown of hold buffers by endpoint group was run on trial K, not again on this build.
- The congestion maps are an estimate from the route guides; the zero overflow is the router's own count.
- The scan chains stay at about 1,170 flops on core_clk against the 600 to 700 planned, because the port
  count fixes 16 chains and the design has 16,574 flops.
