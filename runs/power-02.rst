Power 02: release 1.2, power and area recovery
==============================================

Release 1.2 takes ECO 1 into the sources and is built from synthesis. Its function, bench, pins and outline
are release 1.1's. The changes follow the breakdown of runs/power-01.rst: clock gates on the register groups
that were clocked while idle, hold repair without padding, scan chains ordered by clock leaf after the tree,
leaves of 30 sinks, and a last hold ECO on sign-off's parasitics.

Trials
------

Each trial ran the flow from the stage it changed and then the sign-off command's slack, electrical and power
checks (``--only slack,electrical,power``), which give the figures below. Trials 1 to 4 start from the
placement of the release 1.2 sources before the clock gates (commit ce3d659, built as b0), trials 5 and 6
from the sources with the gates (commit b057d6b). Power is at the typical corner on the workload, an estimate
because of the SRAM model. Hold buffers are counted in the final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Clock network (mW)
     - Registers (mW)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - b0
     - release 1.1's flow on the release 1.2 sources, full sign-off
     - 80.42
     - 9.07
     - 14.16
     - +48.5
     - +5.1
     - 2,150
   * - 2
     - scan order by leaf, hold repair to 3 ps without padding
     - 78.93
     - 8.94
     - 13.20
     - +37.3
     - -5.8
     - 529
   * - 3
     - 2 with power recovery on global routes (setup margin 8 ps)
     - 78.84
     - 8.94
     - 13.17
     - +24.6
     - -4.5
     - about 540
   * - 4
     - 2 with leaves of 30 sinks
     - 78.27
     - 8.34
     - 13.18
     - +30.0
     - -3.4
     - 525
   * - 5
     - clock gates, 2 and the hold ECO on sign-off's parasitics
     - 75.23
     - 8.41
     - 10.36
     - +20.6
     - +2.6
     - 604
   * - 6
     - 5 with leaves of 30 sinks
     - 75.03
     - 8.21
     - 10.39
     - +35.1
     - +3.2
     - 493

Sign-off's clock group is the tree's buffers, inverters and gates; its sequential group holds the flops with
their clock pins.

Scan order. The chains had been stitched by location after the first global placement, and the placement
that followed pulled the links apart: the placed half-perimeter wire length fell from 627,000 to 355,000 um
when the chains were ordered by leaf after the tree (same placement), and the routed wire length from
684,000 to 401,000 um. On that placement the SI pins that missed hold before repair fell from 107 to 13 at
the fast corner, on placement estimates.

Hold. Without padding the hold repairs inserted 529 buffers instead of 2,150, but the routed layout then
missed hold at the fast corner by up to 5.8 ps at 11 ends (SRAM write data, scan links). The flow's own
extraction put the gated clock branches up to 9 ps earlier than sign-off's parasitics did: on one scan link
between two deskew entries the flow read +17.4 ps and sign-off -4.5 ps, and the flow reading sign-off's SPEF
of each corner gave sign-off's clock arrivals. A repair on the flow's extraction therefore left the misses.
The hold ECO (flow/hold_eco.tcl) times the final layout on sign-off's parasitics, inserts buffers where an
end misses 3 ps with every placed cell locked, and routes only their nets again. In trial 6 it added 51
buffers and took hold from -5.3 to +3.2 ps. A scan input link then missed by 0.4 ps in shift mode on a
trial of the ECO, so the ECO has a second pass on the shift-mode constraints.

Power recovery gave 0.08 mW for 12.7 ps of setup slack and was left out. The recovery keeps the estimate's
worst slack, which was 13.4 ps on global routes, so it found little room. Leaves of 30 sinks took 0.6 mW off
the clock network with core_clk skew 51 ps at SS and insertion at most 294 ps, and were taken.

The clock gates took 2.8 mW off the flops (sign-off's sequential group, 13.2 to 10.4 mW) and cut 3,455
synthesized cells (40,759 to 37,304), most of them hold multiplexers.

The first fresh-clone build of these settings (commit 351fb1f) failed sign-off's port skew check at SS by
1.4 ps: lane 1's tap had been left 38 ps under its early target because one more pad buffer (40 to 45 ps)
would have passed it, so its tx registers arrived 41 ps before the port registers' mean, against a 40 ps
limit, and the own clock report read core_clk skew at 80.7 ps. A lane tap may now pass its target by 15 ps.
On that layout the hold ECO aimed at 3 ps and sign-off read +0.03 ps at tl_tx_data inputs, whose port budgets
the flow reads from the SDC frozen after the tree; an aim of 6 ps gave +2.8 ps and the release aims at 9 ps.

Release 1.2 against release 1.1
-------------------------------

.. image:: ../doc/images/routed.png
   :alt: Routed layout of release 1.2

The routed layout of release 1.2 (``make picture``), without supplies and fill.

Release 1.2's figures come from the fresh-clone ``make signoff`` at commit 780c6ea, which the release's
fresh-clone run at 37580eb gave again with every recorded figure equal (runs/release-1.2.rst),
release 1.1's from its sign-off run at commit cfc5059. Power and the SRAM rows are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Power on the workload, TT
     - 75.14 mW
     - 79.80 mW
   * - Clock buffers and inverters / clock gates / flop clock pins
     - 7.46 / 0.70 / 5.33 mW
     - 7.89 / 0.64 / 8.38 mW
   * - Registers / logic / hold buffers / leakage
     - 5.07 / 5.22 / 0.25 / 0.86 mW
     - 5.76 / 5.74 / 0.28 / 0.85 mW
   * - SRAMs (clock pins, rest, fixed 5 mW each)
     - 20.18 + 0.08 + 30.0 mW
     - 20.18 + 0.08 + 30.0 mW
   * - Power that is not SRAM
     - 24.9 mW
     - 28.8 mW
   * - u_tx_dll / u_rx_buffer / u_rx_frame / u_fc_credit, with SRAMs
     - 38.98 / 19.55 / 5.21 / 1.35 mW
     - 40.31 / 20.02 / 6.27 / 2.05 mW
   * - Idle flops (clocked at over 0.9 of the free rate, under 0.05 toggles a cycle)
     - 1,318, 1.91 mW
     - 3,034, 4.49 mW
   * - Cell area
     - 9,509.6 um2
     - 9,786.7 um2
   * - Synthesized cells / placed instances
     - 37,298 / 44,115
     - 40,753 / 48,743
   * - Hold buffers: SI pins, SRAM inputs, lane inputs, north inputs, others
     - 744: 228, 354, 72, 44, 46
     - 2,340: 1,793, 334, 72, 107, 34
   * - Setup func SS / TT / FF
     - +42.9 / +165.9 / +221.3 ps
     - +29.7 / +156.2 / +215.5 ps
   * - Setup scan SS / TT / FF
     - +185.6 / +340.5 / +425.7 ps
     - +161.7 / +320.9 / +408.4 ps
   * - Hold, both modes, FF / SS / TT
     - +7.8 / +17.5 / +11.2 ps
     - +4.0 / +12.7 / +8.5 ps
   * - core_clk insertion and skew, SS (lane ends)
     - 204.3 to 294.7, 55.1 ps (259.2)
     - 210.3 to 301.5, 57.9 ps (254.8)
   * - rx_clk0 / rx_clk1, SS
     - 109.7 to 141.5, 9.1 / 116.6 to 152.8, 14.0 ps
     - 110.7 to 148.2, 14.8 / 114.1 to 162.6, 24.6 ps
   * - hclk, SS
     - 53.6 to 66.3, 2.6 ps
     - 54.0 to 65.8, 1.4 ps
   * - Gray buses, worst and largest spread, SS
     - 136.8 ps, 31.5 ps
     - 218.3 ps, 39.7 ps
   * - Static IR drop, worst rail
     - 2.09%
     - 2.22%
   * - Utilization routed
     - 55.9%
     - 57.0%
   * - Placed density: lane0 / lane1 fences, east lane end, deskew fence
     - 52.2 / 52.3%, 53.1%, 52.4%
     - 50.3 / 54.4%, 54.9%, 51.0%
   * - Global-route edges over capacity
     - 0
     - 2 (ECO)
   * - Routed wire length
     - 387,000 um
     - 672,000 um
   * - SLVT share
     - 4.9%
     - 5.0%

The hold ECO of the release added 293 buffers in its functional pass and 2 in its shift pass; the repairs
after the tree and on global routes added the other 449. The SRAM inputs keep their buffers, since the
SRAM model asks 50 ps of hold at every corner, and the scan SI group fell by 87%.

Not done: the SRAM clock pins (20.2 mW in the model) are left as they are, for the reason in
runs/power-01.rst. The lane-end fences are at 52.2% and 52.3%, under the 53% goal but above release 1.0's
50%.
