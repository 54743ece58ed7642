Hold buffers of route 02
========================

The route-02 layout holds 2,883 hold buffers (instances ``hold4897`` to ``hold7905``, 2,282 BUFx2 and 601
BUFx4, all RVT). The repair after the clock tree added 1,586 of them in the functional mode and 34 in the
scan shift pass, and the repair on global routes added 1,263. Every figure below is from the route-02
layout, timed in openroad with the committed functional constraints at FF (the BC libraries) and SS (the
WC libraries). Figures on SRAM pins rest on the macro's typical-only model and are estimates.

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

The kit's hold cells HB1xp67 to HB4xp67 give up to 35 ps at FF in the area of a BUFx4, but the
``*xp*_ASAP7*`` entry of DONT_USE_CELLS bars them with the other xp cells, so every multi-buffer chain is
built from BUFx2.

Corrections
-----------

The largest share of the over-fix comes from the margin and the repair's padding past it, and the next
from the barred delay cells. Both are settings in flow/config.mk. We propose:

::

    # The 8 ps hold uncertainty in the constraints is the hold margin, so repair aims at zero slack.
    export HOLD_SLACK_MARGIN = 0

in place of ``export HOLD_SLACK_MARGIN = 10``, and in place of the line
``override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL*`` with its comment:

::

    # The platform's list would bar the scan flops from sizing and the kit's hold cells (HB*xp67) from
    # hold repair. Its own settings come after this file, so the list is set with override, and the
    # other xp cells are barred family by family.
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

With both changes we expect about 1,900 hold buffers, near 1,000 fewer: about 470 on the scan paths, 220
on the SRAM pins, 210 on the lanes and 60 on the north streams. A margin just under zero also ends the
repair's padding of ends that already meet hold and saves about 500 more on the scan paths, but its
forecast leaves only 1.5 ps at FF, so it should wait for a layout and sign-off run.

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
- The HB cells were not routed in this design. Other xp cells from synthesis (INVxp33, NAND2xp5 and more)
  were routed in route 02 with no DRC violation.
