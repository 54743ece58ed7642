Deep 02: causes of the global-route overflow and the SRAM-input hold buffers
============================================================================

This record reads the derivative's layout of run deep-01 (6_final.def 4d8b9cb077521d523a1287d4642757f8,
rebuilt with the same checksums at the start of release 1.4.1's work) to find the causes of two open items
of its closure. No layout was built and no file of the flow changed. The global-route figures come from the
router's 5_1_grt.odb (guides, tracks, power shapes and cell positions dumped by script), and the hold figures
from an OpenROAD session at FF on the hold ECO's own sign-off slack run (its final database, FF.spef and
func/FF effective SDC), whose worst path, bank 6 wd_in[38] at +5.228 ps, equals sign-off's.

Global-route overflow
---------------------

The four edges lie over banks 2 and 4, just inside their pin edges, in the band y 2.2 to 20.4 um that holds
the rd_out pins. The fakeram LEF blocks M1 to M4 over the macro, so M6 is the only horizontal layer there.

====================  ==========  =================  =================  ======
Edge (x, y um)        M6 tracks   Taken by straps    Derated capacity   Demand
====================  ==========  =================  =================  ======
172.71, 10.26         8           0                  6                  7
173.28, 10.26         8           0                  6                  7
216.03, 5.70          9           0                  6                  7
216.03, 13.11         9           7                  1                  2
====================  ==========  =================  =================  ======

Over the whole rd_out band the grid's M6 straps take 53 of 285 tracks, leaving 157 after the 25% reserve,
and the demand is 152 at x = 172.71 (97%), 153 at x = 189.81 and 149 at x = 216.03. The write-data and
address band above it is 37 to 54% used. Of the 152 crossings at x = 172.71, 143 are replay read path: 87
from an SRAM's rd_out to its read register, 43 from a read register to the bank multiplexer and 10 inside
the multiplexer or its select. No write-data or address net crosses the four edges.

Two things put those nets side by side:

- The replay read registers do not stand beside their macros. 174 of the 512 stand more than 10 um from
  their pin edge: all 64 of bank 0's (mean 64.1 um, up to 123.7 um, in channels B, C and D), 58 of bank
  2's in the next channel east, and 24 of bank 1's. The receive buffer's registers stand within 7.7 um of
  theirs. Nothing in the flow holds a wrapper's registers in its channel.
- Synthesis built the first level of the 8:1 read multiplexer over banks (0, 1), (2, 3, 4) and (5, 6, 7)
  for 52 of the 64 bits. Banks 0 and 1 face opposite channels, so every group draws from two or three
  channels. With every read register moved to its pin edge and the multiplexer left as placed, the
  half-perimeter crossings at x = 172.71 rise from 129 to 242, so placement alone can't fix it.

The grid sets the ceiling (157 derated tracks instead of 213 without the straps over the band). The fixes
that the figures support, at the cause first:

1. The first multiplexer level by channel, as a chain along the row ((0, 1, 2) in channel B, then (3, 4),
   (5, 6) and 7), kept in its channel. Each macro is then crossed by about 64 data nets and a few selects,
   about 45% of the band. It is an RTL change in the derivative's branch of tx_dll, with the global-route
   check as its reason, and release 1.4's synthesized netlist must keep its checksum. The read side has
   room for the added level in bank 0 (rd_out to read register +413 ps at SS).
2. Each wrapper's read registers held in its own channel, which helps only with fix 1. The estimate puts
   the channels at 61 to 65% placed density.
3. Channels of about 11 um from the measured pin demand, or halos of 1 um, so that fix 2 fits under 55%.
   The row's last channel ends 30.2 um short of lane 1's end.
4. Fewer M6 straps over the row's rd_out band (213 derated tracks without them, demand 71%), which treats
   capacity rather than the crossings and needs a new grid analysis (IR drop now 1.44% of the 3% limit).
5. A lower M6 reserve hides the overflow without treating it, and is not proposed.

SRAM-input hold buffers
-----------------------

Every SRAM input is driven as register QN, an inverter, then the pin. scripts/hold_groups.py files the 150
buffers between the QN and that inverter under "others", so the SRAM inputs carry 638 of the 1,061 hold
buffers, not 488: 552 on write data, 73 on addresses, 5 on write enables and 8 on chip enables, 21 to 72 a
SRAM, 53 a SRAM on average. Release 1.4, counted the same way, carries 387 of its 719 at six SRAMs, 64.5 a
SRAM, so the rise is the doubled SRAM count.

The check at each SRAM input at FF is: data arrival at least the SRAM clock (late) less the common-path
credit, plus 8 ps of uncertainty and the model's hold. The fakeram_256x64 Liberty has one typical view, used
at every corner, with a flat 50 ps of setup and hold on every input. Over the 888 input pins at FF:

- the data path without hold buffers (clock to QN, the inverter and the wire) is 60.5 ps (36.7 to 121.3);
- the SRAM clocks arrive 25.5 ps after the launching registers, of which the common path gives back 18.0,
  so the clock term is -7.5 ps (release 1.4: -11.8 ps);
- the fixed terms are 58 ps, so most pins miss the ECO's +6 ps aim by a few ps and take one 36 ps buffer
  (636 buffers on 626 pins).

The cause is mainly the model's hold requirement. The SRAM clocks already sit at the registers' late mean
(182.5 to 203.0 ps against 195.1 ps at FF), as the tree's SRAM clock-level step aims. A linear estimate of
what the tree could recover:

=======================================================  =====================================
SRAM clocks at FF                                        Buffers still needed at the +6 ps aim
=======================================================  =====================================
as built (model check)                                   645
each aligned with its own launching registers            560
20 ps earlier                                            242
25 ps earlier                                            134
=======================================================  =====================================

A 20 ps advance keeps the estimated skew over every core_clk sink at SS at 71 to 77 ps, under the plan's
80 ps, and the SRAMs' other paths have room (input setup at least +365 ps, rd_out setup +413 ps and hold
+162 ps). Lowering the ECO's aim to +3 ps would save only 14 buffers.

What was not determined
-----------------------

- No fix was tried in a layout. The crossing counts for the placement fixes are half-perimeter estimates
  with moved cells, and the drop without the M6 straps was not computed.
- The capacity model was rebuilt from tracks, power shapes and the reserve; it matches the router's 6 and 1
  at the four edges but was not checked at every gcell.
- The hold estimates assume the same buffer delay and common-path credit after the move, and scale the SS
  skew from FF. Shift mode and the TT and SS corners were not read.
