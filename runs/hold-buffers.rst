Hold buffers of routes 02 and 03
================================

The route-02 layout holds 2,883 hold buffers (instances ``hold4897`` to ``hold7905``, 2,282 BUFx2 and 601
BUFx4, all RVT). The repair after the clock tree added 1,586 of them in the functional mode and 34 in the
scan shift pass, and the repair on global routes added 1,263. Every figure up to the section on route 03
is from the route-02 layout, timed in openroad with the committed functional constraints at FF (the BC
libraries) and SS (the WC libraries). Figures on SRAM pins rest on the macro's typical-only model and are
estimates.

Each hold buffer was given to the group of the endpoints whose worst hold path runs through it, at either
corner. The slack before repair is that of the routed layout with exactly these 2,883 buffers removed
(``remove_buffers``) and placement parasitics; the slack after repair is that of the routed layout with its
SPEF, which reproduces the sign-off figure of +8.0 ps at FF (+8.05 ps here). "Typical" is the median
over the endpoints that carry a hold buffer.

.. list-table:: Hold buffers by endpoint group (slack in ps, worst / typical)
   :header-rows: 1

   * - Group
     - Buffers (clock tree / global route)
     - Endpoints
     - Before repair, FF
     - Before repair, SS
     - After, FF (SPEF)
     - Budget behind it
     - Over-fixed
     - Cause
   * - North stream inputs (tl_tx_*, tl_rx_ready, rtr_ready)
     - 125 (79 / 46)
     - 223 on 70 ports
     - -21.6 / -7.8
     - -12.4 / +6.7
     - +14.9 / +24.3
     - 0 ps minimum input delay from the mean clock arrival, 5% OCV on both the reference register's and
       the capturing register's whole insertion with no common-path credit (about 20 ps at FF), 8 ps, hold
       time about 7 ps
     - yes, 125 where 43 to 74 would do at zero margin
     - margin and the repair's padding past it, one BUFx2 gives only 14 ps at FF
   * - Lane inputs (rx0_*, rx1_*)
     - 361 (313 / 48)
     - 72
     - -51.5 / -39.9
     - -115.6 / -95.2
     - +32.2 / +38.5 (SS +37.8 / +52.6)
     - 60 ps minimum input delay at the pin against the recovered-clock insertion of the input registers,
       198 ps at SS (150 ps planned), 8 ps, hold time 6 ps
     - yes, by about one buffer a bit (267 to 287 needed at zero margin)
     - BUFx2 adds 13 ps at FF and 28 ps at SS; the kit's delay cells are barred
   * - SRAM inputs (fakeram_256x64, estimate)
     - 611 (579 / 32)
     - 405 of 444 pins
     - -32.5 / +8.4
     - +24.2 / +92.9
     - +15.7 / +25.7
     - 50 ps hold of the model, 8 ps, SRAM clock pin later than its input registers
     - yes, 142 to 223 buffers needed at zero margin
     - margin and padding, barred delay cells
   * - Scan paths (SI pins, timed in the functional mode)
     - 1,765 (648 / 1,117)
     - 1,722
     - -39.8 / +7.1
     - -45.3 / +41.6
     - +12.8 / +24.7
     - none at a port: QN straight into SI, clock-to-QN of 25 to 40 ps against 8 ps, the hold time and
       OCV on the clock branches that a chain crosses
     - yes, heavily (70 to 362 needed at zero margin)
     - HOLD_SLACK_MARGIN of 10 ps on top of the 8 ps uncertainty, the repair's padding, the second pass on
       global routes
   * - Others (SRAM read data into the rx FIFO, reset synchronizer, a few more)
     - 21 (1 / 20)
     - 21
     - -28.3 / +13.2
     - +21.4 / +57.4
     - +24.6 / +34.6
     - register to register, 8 ps
     - yes, by the post-route slack less the buffers' delay all had +11.7 ps or more
     - estimates on global routes and the margin

The ranges of "needed" come from two readings of the slack before repair: the placement estimate above,
and the post-route SPEF slack less the delay of the hold buffers on the path (typical FF values then:
north streams -0.6, SRAM -0.1, scan +8.4, others +19.1). Either way, 1,193 of the 1,722 scan endpoints and
229 of the 405 SRAM pins were below the 10 ps margin but only 317 and 114 below zero.

Cause
-----

The scan group carries 61% of the buffers. Its paths join a flop's QN straight to the next flop's SI, and
a typical one had +7 ps before repair, for example ``u_rx_frame.g_entry[41].even_q[16]`` to
``g_entry[25].even_q[16]``, where the chain crosses from one clock gate's branch to another (launch 178.9
ps early, capture 216.4 ps late, 18.4 ps of common-path credit, 35.2 ps clock-to-QN). The 8 ps hold
uncertainty that the requirements set is already inside that figure. HOLD_SLACK_MARGIN = 10 asks for 10 ps
more, and the repair pads ends that meet the margin narrowly as well, so nearly every such path got a
buffer. The pass on global routes reported 257 failing ends on its own estimates, the worst at -1.2 ps,
and still added 1,263 buffers, 1,117 of them on scan paths. After extraction the repaired scan ends sit at
+24.7 ps typical.

The north-stream and lane counts follow from their budgets. On the north streams the reference register
of the mean-arrival delay and the capturing register are both derated over their whole insertion with no
shared path, which costs about 20 ps at FF. In the worst case ``tl_tx_data[22]`` reaches
``u_fc_credit.fifo_data_q[1][22]`` at -21.6 ps. The lane input registers hang 198 ps down the recovered-clock
tree at SS, five buffer levels, which we take to come from balancing them against the clock-gated entry
registers. That is 48 ps more than the plan's 150 ps and costs about two BUFx2 a bit. The lanes need 95 to
116 ps of delay at SS, which BUFx2 gives only in steps of 28 ps.

The SRAM's 10% derate does not act on the hold check. The constraints derate the macro's cell delays, so the
check stays at the model's 50 ps (the plan's budget table gives 55 ps), and the count is not inflated by it.
The SRAM clock comes from its own BUFx8 beside a leaf buffer and reaches the pin after its input registers,
35 ps at FF for the median pin (13 ps after common-path credit).

The kit's hold cells HB1xp67 to HB4xp67 give up to 35 ps at FF in the area of a BUFx4, but in route 02
the ``*xp*_ASAP7*`` entry of DONT_USE_CELLS barred them with the other xp cells, so every multi-buffer
chain there is built from BUFx2.

Corrections
-----------

The largest share of the over-fix comes from the margin and the repair's padding past it, and the next
from the barred delay cells. Both are settings in flow/config.mk, and both were changed for route 03:

::

    # The constraints' 8 ps hold uncertainty is the hold margin, so repair aims at zero slack.
    export HOLD_SLACK_MARGIN = 0

in place of ``export HOLD_SLACK_MARGIN = 10``, and in place of the line
``override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL*`` with its comment:

::

    # The platform's list would bar the scan flops from sizing and the kit's hold cells (HB*xp67) from hold
    # repair. Its own settings come after this file, so the list is set with override, and the other xp
    # cells are barred family by family.
    override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* \
      MAJ*xp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDFL*

The family list bars the same cells as ``*xp*_ASAP7*`` except the four HB cells. The budgets themselves
stay: the 0 ps and 60 ps minimum input delays are the requirements' port limits, and the lane insertion
is a matter of the tree, which we did not change.

To size the savings, the hold repair was run again in the router from the state before repair, in the
flow's three passes (functional and shift on placement estimates, then on global routes). At the flow's
own setting this trial inserts 5,300 buffers against route 02's 2,883, because the layout it starts from
already carries the later setup repair's faster cells. The counts are therefore scaled to route 02 group
by group. The last column adds route 02's per-endpoint difference between extracted and estimated slack to
the trial's estimated slack, as a rough forecast of the sign-off figure.

==================================  =====  =====  =====  =====  =====  =====  =============  ===============
Trial                               tl     lane   SRAM   scan   other  total  Scaled         Worst FF (fcst)
==================================  =====  =====  =====  =====  =====  =====  =============  ===============
flow setting (margin 10 ps)         159    351    877    3649   264    5300   2883           +9.1
margin 0                            142    356    842    2576   180    4096   2325 (-558)    +5.7
HB cells allowed, margin 10 ps      89     144    622    3401   180    4436   2310 (-573)    +9.1
margin 0 and HB cells allowed       78     144    562    2686   118    3588   1909 (-974)    +7.0
margin -1 ps                        138    342    742    1658   169    3049   1792 (-1091)   +1.5
==================================  =====  =====  =====  =====  =====  =====  =============  ===============

With both changes we expected about 1,900 hold buffers, near 1,000 fewer: about 470 on the scan paths, 220
on the SRAM pins, 210 on the lanes and 60 on the north streams. Trial K of route 03 below has 2,128. A margin just
under zero also ends the repair's padding of ends that already meet hold and saves about 500 more on the
scan paths, but its forecast leaves only 1.5 ps at FF, so it should wait for a layout and sign-off run.

Commands
--------

All timing was done in openroad 26Q2 on three threads or fewer: the platform LEFs, the NLDM libraries and
fakeram_256x64.lib read per corner (``define_corners ff ss``), ``read_def`` of 6_final.def,
constraints/silistra_dll_func.sdc (and _scan.sdc) read with ``clock_tree_built`` set and propagated clocks,
then either ``read_spef 6_final.spef`` or ``remove_buffers`` on the 2,883 ``hold*`` instances with
``estimate_parasitics -placement``. For each corner, ``find_timing_paths -path_delay min -scenes ff|ss
-endpoint_path_count 1`` over all 34,111 endpoints gave each endpoint's slack, and the hold buffers on its
path. The split between the two repair stages comes from the names in the clock-tree stage's database. The
trials ran the router's ``repair_timing -hold -hold_margin M`` on the routed layout without fill cells and
hold buffers, and their DEF files were timed as above with placement parasitics.

Checks and gaps
---------------

- A first removal passed the instance list as one argument, and openroad removed 7,275 of the design's
  7,286 buffers, which its count of removed buffers showed. The runs behind the figures above print the
  buffer count before and after the removal (7,286 and 4,403).
- The state before repair is rebuilt, not the flow's own. The 284 cells that the hold repair resized and
  the later setup repair's changes stay in it. None of the trials was routed, extracted or signed off.
- In the scan mode openroad times only 51 of the 1,722 repaired SI endpoints. With scan_en at 1 the clock
  gates' condition for CLK to GCLK is always true, which disables their unconditional arc, and the
  conditional arc holds only the falling edge. The rising edge then stops at every clock gate, and 11,028
  endpoints behind clock gates are unconstrained in that mode. The shift-mode pass of the clock-tree hook
  added only 34 buffers. The scan paths are timed in the functional mode, through the SI pin's
  unconditional hold check on the same clock tree, and that is where they were repaired.
- The HB cells were not routed in route 02. Other xp cells from synthesis (INVxp33, NAND2xp5 and more)
  were routed in route 02 with no DRC violation.

Route 03, trial K
-----------------

Trial K of route 03 (runs/route-03.rst) is the layout of commit e011b8e, which set HOLD_SLACK_MARGIN to 0 and let repair use HB1xp67 to
HB4xp67. It holds 2,128 hold buffers (``hold5476`` to ``hold7704``), 755 fewer than route 02 and 219 more
than the forecast of 1,909. Every one is an HB cell, and none is a BUFx2 or BUFx4. The repair after the
clock tree added 681 of them, the scan shift pass none, and the repair on global routes 1,447. One buffer
of the first stage was a BUFx2 and was later resized to HB1xp67. The groups, corners, constraints and
parasitics are those of route 02. The one buffer that serves both an SI pin and an SRAM pin is counted
with the scan paths, as before. The forecast is route 02's count scaled group by group by the trial of
both changes.

.. list-table:: Hold buffers of trial K by endpoint group (slack in ps, worst / median)
   :header-rows: 1

   * - Group
     - Buffers (clock tree / global route)
     - BUFx2 / BUFx4 / HB1 / HB2 / HB3 / HB4
     - Endpoints
     - Before repair, FF
     - Before repair, SS
     - After, FF (SPEF)
     - Route 02
     - Forecast
   * - North stream inputs
     - 67 (18 / 49)
     - 0 / 0 / 65 / 2 / 0 / 0
     - 144 on 47 ports
     - +13.5 / +25.3
     - +22.9 / +51.2
     - +20.9 / +29.4
     - 125 (-58)
     - 61 (+6)
   * - Lane inputs
     - 87 (82 / 5)
     - 0 / 0 / 6 / 9 / 46 / 26
     - 72
     - -25.0 / -11.5
     - -75.5 / -45.1
     - +28.5 / +38.3
     - 361 (-274)
     - 148 (-61)
   * - SRAM inputs (estimate)
     - 458 (257 / 201)
     - 0 / 0 / 259 / 156 / 43 / 0
     - 375 of 444 pins
     - -41.3 / -1.3
     - +10.9 / +82.2
     - +15.2 / +29.0
     - 611 (-153)
     - 392 (+66)
   * - Scan paths
     - 1,514 (324 / 1,190)
     - 0 / 0 / 1,430 / 77 / 6 / 1
     - 1,372
     - -49.1 / +2.9
     - -58.3 / +35.8
     - +0.1 / +14.2
     - 1,765 (-251)
     - 1,299 (+215)
   * - Others
     - 2 (0 / 2)
     - 0 / 0 / 2 / 0 / 0 / 0
     - 3
     - +2.6 / +3.9
     - +39.6 / +42.8
     - +28.2 / +28.6
     - 21 (-19)
     - 9 (-7)
   * - Total
     - 2,128 (681 / 1,447)
     - 0 / 0 / 1,762 / 244 / 95 / 27
     - 1,966
     - -49.1
     - -75.5
     - +0.1
     - 2,883 (-755)
     - 1,909 (+219)

The lanes gained most. A bit now takes mostly one HB3xp67 or HB4xp67 where it took about five BUFx2, and
the group ends 61 buffers under the forecast. The scan and SRAM groups end above it, and the cause is again
the pass on global routes. On its own estimates it found 13 failing endpoints, the worst at -14.4 ps on
an SI pin, had none left after 325 buffers and still went on to 1,447, 1,190 of them on scan paths. Of the
1,372 scan endpoints with a hold buffer, 876 met hold at both corners before repair. A zero margin
therefore does not stop the repair's padding. The north streams met hold at both corners before repair,
against -21.6 ps in route 02, and still got 67 buffers. On ``tl_tx_data[22]`` the register that the
constraints take for the mean core_clk arrival reaches the clock 28 ps later than in route 02, and the
port's input buffer ``input152`` is an HB1xp67 (26 ps at FF against 15 ps for route 02's BUFx2). Only the
``hold*`` instances are removed, so cells such as this one keep the size that the flow gave them.

The worst hold slack after repair is +0.12 ps at FF, from ``scan_in[13]`` through ``hold6041`` into the
SI pin of ``u_lane_rx0.reset_history_q[2]``, where the trial forecast +7.0 ps. The flow's final report
gives +2.38 ps on the same path, because its reference register for the mean rx_clk0 arrival reaches the
clock 2.2 ps later (78.55 ps against 76.31 ps). No sign-off figure for trial K was read. The detailed
router counted no violations at the end of trial K, HB cells included.

The figures come from openroad 26Q2 on one or two threads, run as described under Commands on route
K's 6_final.def and 6_final.spef, over all 34,111 endpoints. ``remove_buffers`` took out the 2,128
``hold*`` instances (6,438 BUF and HB cells before, 4,310 after, no ``hold*`` left) before
``estimate_parasitics -placement``. The split between the two stages comes from the ``hold*`` names in the
clock-tree stage's database, read in the router. The scan mode was not timed. Trial K's results were
overwritten by a later layout run after these figures were taken, so they cannot be timed again from the
flow's results folder.

The recorded build
------------------

The recorded build of route 03 (commit 6f710f6) adds, on top of trial K, a port buffer on every scan
input and output, three free sites beside each router FIFO flop and lane-end clock taps that never pass
their target. Its repair after the tree inserted 882 hold buffers and its repair at global route 1,432,
and its final netlist holds 2,314 ``hold*`` instances: 1,946 HB1xp67, 278 HB2xp67, 79 HB3xp67 and 11
HB4xp67 (counted in 6_final.v). The rise after the tree, 882 against trial K's 681, came with the lane-end
taps that now stay ahead of their target. Which endpoints took the extra buffers, and the breakdown by
group, were not run again on this build.
