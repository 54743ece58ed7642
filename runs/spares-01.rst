Spares and revision field, release 1.3
======================================

Release 1.3 adds 654 spare cells and a revision field held by tie cells to release 1.2's design, as the
plan's section "Spare cells and the revision field" derives them. This record gives the layouts that led
to the release and the release's figures against release 1.2's. Release 1.3's figures come from the
sign-off run with ``--record`` on the working build of commit 7f30045 (the layout sources of the release),
its own checks and its power report; the fresh-clone release runs found the same figures
(runs/release-1.3.rst). Release 1.2's come from runs/release-1.2.rst. Power and the SRAM paths rest on the
abstract SRAM model and are estimates.

Layouts on the way
------------------

Five full layouts led to the release, each from synthesis with ``make signoff`` in the working build. The
first had the spares and the revision ties of the plan. Each later one fixed what its predecessor's
sign-off or own checks showed.

======  ========  ====================================================================================
Layout  Commit    What failed, and the fix that the next layout carried
======  ========  ====================================================================================
1       d6da8aa   Slew 0.349 ns at SS (limit 0.32) on 74 SE pins: setup repair after the tree had taken
                  out two thirds of the scan-enable tree's buffers, leaving 51 SE pins on one net. The
                  tree's buffers are now held. The fences' tie cells stood outside their fences, since
                  the flow's joining passes tie cells by, and the legalizer parted revision pairs by up
                  to 12.2 um: the fenced spares join their fence by name and each revision pair is fixed
                  on neighbouring sites. The scan shift check counted the spare flops as unchained.
                  Setup +20.9 ps, so setup repair now aims at +20 ps.
2       0872375   VSS drop 3.49% (limit 3%) at eight clock leaf buffers in the top row of the channel
                  west of the first replay pair, whose rail reaches the grid only at its ends: the top
                  three rows of each channel stay empty. hresetn lost its port buffer to setup repair:
                  the reset ports' buffers are held. Hold +2.3 ps at an SRAM input that the hold ECO had
                  repaired to 3.2 ps on its estimates. Lane-end insertion 280.3 ps (280 planned), fence
                  densities 53.0 and 53.5% (53% at most).
3       6ac085a   Port skew 41.4 ps (limit 40): with the lane taps 35 ps ahead, lane 1's tap took no pad
                  buffer and ended 48 ps under the latest tap. Every other check passed.
4       3efef11   Hold +2.1 ps at tl_tx_data inputs that the hold ECO had repaired to 4.1 ps: sign-off
                  picks the inputs' reference pin again on the changed layout. The ECO now aims at +6
                  ps. Lane 0's fence at 53.1% when sized at 49%: the lane fences are sized at 48%.
5       7f30045   The release: every sign-off check, goal and own check passes.
======  ========  ====================================================================================

Release 1.3 against release 1.2
-------------------------------

===========================================  ======================  ======================
Figure                                       Release 1.2             Release 1.3
===========================================  ======================  ======================
Power on the workload, TT (mW)               75.14                   75.01
Clock buffers and inverters (mW)             7.46                    7.31
Clock gates (mW)                             0.70                    0.74
Flop clock pins (mW)                         5.33                    5.32
Registers (mW)                               5.07                    5.07
Combinational logic (mW)                     5.22                    5.15
Hold buffers (mW)                            0.25                    0.31
Leakage (mW)                                 0.86                    0.86, spares 0.0001
SRAMs, clock pins, Liberty and fixed (mW)    51.0                    51.0
u_tx_dll, u_rx_buffer, u_rx_frame (mW)       38.98, 19.55, 5.21      39.02, 19.61, 4.99
Cell area (um2)                              9,509.6                 9,580.3
Synthesized cells                            37,298                  37,304
Spare cells (area)                           none                    654 (87.4 um2)
Hold buffers                                 744                     848
SRAM inputs, scan SI, lane, north, others    354, 228, 72, 44, 46    413, 87, 108, 142, 98
Setup, func SS / TT / FF (ps)                +42.9 / +165.9 / +221.3 +54.1 / +169.2 / +227.2
Setup, scan SS / TT / FF (ps)                +185.6 / +340.5 / +425.7 +176.7 / +337.6 / +422.9
Hold, both modes, FF / SS / TT (ps)          +7.8 / +17.5 / +11.2    +5.8 / +16.7 / +10.0
core_clk insertion, skew, SS (ps)            204.3-294.7, 55.1       201.2-292.1, 55.0
Lane ends, core_clk, SS (ps)                 259.2                   251.8
rx_clk0 insertion, skew, SS (ps)             109.7-141.5, 9.1        109.7-140.9, 8.3
rx_clk1 insertion, skew, SS (ps)             116.6-152.8, 14.0       122.0-157.2, 13.4
hclk insertion, skew, SS (ps)                53.6-66.3, 2.6          50.6-63.2, 2.6
Sign-off clock skew, port skew (ps)          52.4, 28.1              41.3, 19.0
Gray buses, worst and largest spread (ps)    136.8, 31.5             137.6, 35.6
Static IR drop, VDD / VSS                    2.09%                   2.36% / 2.22%
Utilization, floorplan / routed              52.3% / 55.9%           51.4% / 56.2%
SLVT share                                   4.9%                    4.9%
===========================================  ======================  ======================

Placed density by region, spares counted (limits 55%, lane-end fences 53%):

=================================  ===========  ===========
Region                             Release 1.2  Release 1.3
=================================  ===========  ===========
west lane end                      47.3%        47.7%
east lane end                      53.1%        53.0%
logic band above the SRAM row      50.1%        50.5%
SRAM row and its channels          48.5%        49.2%
whole core                         49.9%        50.3%
lane 0 fence                       52.2%        51.5%
lane 1 fence                       52.3%        51.3%
deskew and bonding fence           52.4%        52.8%
=================================  ===========  ===========

Spare cells by region (groups of 22 cells, and the 16 ties beside the revision field in lane 1's fence):

==============================  ======  =====
Region                          Groups  Cells
==============================  ======  =====
lane 0 fence                    1       22
lane 1 fence                    2       44 + 16
west lane end above its fence   2       44
east lane end above its fence   4       88
deskew fence                    2       44
logic band, west                3       66
logic band, east                3       66
SRAM row and channels           12      264
total                           29      654
==============================  ======  =====

Power stays within the goal of 75.5 mW: the spares draw 0.1 uW of leakage, and the hold buffers' 0.06 mW
more is offset by a lighter clock tree and logic in the new placement. Cell area grows by 70.7 um2, of
which 87.4 um2 are the spares and the revision ties. The hold buffers grow from 744 to 848, within the
1,000 of the goal. Fewer sit on scan links (87 against 228), since the chains follow the new tree, and more
on the SRAM, stream and lane inputs, where the hold ECO now aims at +6 ps on sign-off's own constraints.
Setup gains 11 ps at SS with setup repair aiming at +20 ps. IR drop rises from 2.09 to 2.36% with the new
placement of the clock leaves, within 3%.

The picture shows the layout with the spare cells in red (``make spares-picture``):

.. image:: ../doc/images/spares.png

Not checked
-----------

- The spare cells' own function is not simulated, since they drive nothing. The metal-only trial
  (runs/metal-trial.rst) used four of them.
- The hand-off read-back's new branch that fails a spare flop with a clock edge was not seen failing.
