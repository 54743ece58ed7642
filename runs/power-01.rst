Power 01: where release 1.1's power goes
========================================

Release 1.1 (commit cfc5059) draws 79.8 mW on the sign-off workload at the typical corner. We broke that
figure down before changing anything. ``make power-report`` reads the power check of a sign-off run: its
table of every instance, the activity it annotated from the workload on the routed netlist, and the routed
netlist and DEF. The clock-pin power of flops and SRAMs comes from a second session with the check's own
libraries, layout, parasitics and activity, in which every other pin of a register or SRAM is held still.
On five flops this split agreed with the Liberty CLK-pin tables within 1%, and on an SRAM it gives exactly
1.345 pJ per clock edge. The groups add up to the check's power_mw with no residual.

The run read the sign-off output of the release 1.1 fresh-clone build (runs/release-1.1.rst) and took
3 min 10 s. Every SRAM figure is an estimate, since it rests on the abstract SRAM model.

Power by group
--------------

.. list-table:: Release 1.1, typical corner, sign-off workload
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock buffers and inverters (1,926)
     - 7.889
     - 9.9%
   * - Clock gates (379)
     - 0.641
     - 0.8%
   * - Flop clock pins (16,668 flops)
     - 8.379
     - 10.5%
   * - SRAM clock pins (estimate)
     - 20.175
     - 25.3%
   * - Registers, rest of the flop power
     - 5.761
     - 7.2%
   * - Combinational logic
     - 5.737
     - 7.2%
   * - Hold buffers (2,340)
     - 0.281
     - 0.4%
   * - SRAMs, rest of their Liberty power (estimate)
     - 0.081
     - 0.1%
   * - SRAMs, 5 mW each from the specification's limits (estimate)
     - 30.000
     - 37.6%
   * - Leakage, all cells
     - 0.854
     - 1.1%
   * - Total (sign-off power_mw)
     - 79.798
     - 100%

The clock network without the SRAM clock pins takes 16.9 mW, or 59% of the 28.8 mW that is not SRAM. The
buffers, inverters and gates that we traced as the tree add up to 8.575 mW with their leakage, which is
sign-off's clock_power_mw.

Power by unit
-------------

.. list-table:: Largest units (mW; unnamed cells go to the unit of their nearest named loads)
   :header-rows: 1

   * - Unit
     - Clock tree
     - Flop clock pins
     - Registers
     - Logic
     - Hold buffers
     - SRAMs
     - Total
   * - u_tx_dll
     - 2.044
     - 2.113
     - 0.814
     - 1.160
     - 0.163
     - 33.476
     - 40.305
   * - u_rx_buffer
     - 0.694
     - 0.788
     - 0.723
     - 0.719
     - 0.057
     - 16.781
     - 20.022
   * - u_rx_frame
     - 2.315
     - 1.206
     - 1.626
     - 1.082
     - 0.018
     - 0
     - 6.274
   * - u_fc_credit
     - 0.452
     - 0.922
     - 0.270
     - 0.379
     - 0.021
     - 0
     - 2.046
   * - u_rx_dll
     - 0.300
     - 0.586
     - 0.428
     - 0.531
     - 0
     - 0
     - 1.847
   * - u_tx_frame
     - 0.278
     - 0.616
     - 0.286
     - 0.444
     - 0
     - 0
     - 1.625
   * - u_csr
     - 0.343
     - 0.677
     - 0
     - 0.004
     - 0
     - 0
     - 1.028

Gating coverage
---------------

A flop counts as idle when its clock pin runs at over 0.9 of its clock's free-running rate and its output
makes fewer than 0.05 toggles a cycle. On the workload 3,034 of the 16,668 flops are idle, in 400 register
groups, and take 4.49 mW, of which 4.41 mW is at their clock pins. The largest groups are the transmit
queue (u_tx_dll.queue_data_q, 283 of 512 idle, 0.44 mW), the error counters (u_csr.error_count, 256, 0.39
mW), the DLLP slots (u_rx_frame.dllp_slot_q, 192, 0.28 mW), the DLLP frame (u_dllp_gen.frame_q, 128,
0.19 mW), the transmit DLLP dwords (u_tx_frame.dllp_q, 96, 0.14 mW), the replay SRAMs' read registers
(4 x 64, 0.39 mW), the skip-word counters (64, 0.10 mW), the router output (u_rx_frame.rtr_data, 64,
0.10 mW) and the credit registers of u_fc_credit (216, 0.27 mW). The big arrays (deskew, elastic buffer,
router FIFO, receive staging, replay index) are gated already and run their clock pins at 3 to 13% of the
free rate. The workload has no replay, so registers that only a replay loads count as idle. That is the
normal case, not a gap of the measurement.

Why there are 2,340 hold buffers
--------------------------------

The repair after the clock tree added 882 buffers and the repair on global routes 1,432, while the latter
found only four failing ends on its own estimates. Its table (tools/logs/hold-repair-padding.txt) shows the
failing ends mended within the first 235 buffers, at 0.1% of the area. The rest is padding: at a hold margin
of exactly 0 the router's hold repair also pads ends that meet hold narrowly, up to 0.6% of the area. A
replay of the stage with the hold repair alone says so (1,461 ends padded), and inserts none with the
router's option that buffers missed ends only.

- Corner: not the cause. Every padded end is worse at FF than at SS (FF median +10.4 ps, SS +48 ps), so FF
  decides, but it decides correctly.
- Mode: functional. The stage's SDC holds scan_en and test_mode at 0, and the SI pins are still timed by
  their unconditional hold check.
- Estimate: global-route parasitics. Against the final extraction they differ by a median of +0.3 ps at
  the SI pins, with the worst end 6.4 ps optimistic.
- Margin: the cause. HOLD_SLACK_MARGIN = 0 passes -hold_margin 0, which pads.
- Scan links: where the padding went, not why. 1,263 of the 1,432 sit on SI pins (1,135 ends), 90 ahead
  of input port buffers, 56 at SRAM inputs and 25 at D pins, because the SI ends have the smallest FF
  slack.

Plan
----

.. list-table:: Fixes taken into release 1.2, with the saving expected before the runs
   :header-rows: 1

   * - Fix
     - Expected saving
   * - Hold repair that buffers only the ends that miss 3 ps, after the tree and on global routes
     - About 1,800 hold buffers, 0.2 mW and about 100 um2
   * - Scan chains ordered by clock leaf after the tree, latest arrival first, so that links inside a
       leaf see no skew and joins between leaves run from a later clock to an earlier one
     - Most of the remaining SI hold buffers
   * - Clock gates on the idle register groups above, with their enables specified in the plan
     - Up to 3.4 mW of clock-pin power on about 2,300 flops, less the gates' own power, and the hold
       muxes that the gates replace
   * - Power recovery by sizing on paths with slack, and a larger leaf cluster in the clock tree
     - Tried, kept only if the run shows a gain (runs/power-02.rst)

The SRAM clock pins take 20.2 mW in the model, which charges 1.345 pJ for every clock edge whatever the
chip enable does. A clock gate per SRAM would remove most of that figure, but a real memory gates its
internal clock on its chip enable, so the saving would exist only in the abstract model. We leave it out,
and the goal is taken from the power that is not SRAM.
