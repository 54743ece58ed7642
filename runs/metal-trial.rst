Metal-only trial on release 1.3's base layers
=============================================

We changed a copy of release 1.3's routed layout in metal alone, as the plan's section "Metal-only trial"
asks, to show that its spares and revision ties take a fix without new base layers. Nothing of the trial
ships. The run is ``make metal-trial`` at commit 9cf01d7 on the routed layout of the same commit in the
working build, whose sign-off run is the release's record (runs/release-1.3.rst). Earlier trials on
release 1.3's first and fourth layouts (commits 9ba1ad1 and 3efef11) are described below.

Change
------

flow/metal_eco.tcl finds every object by query and makes two edits:

- The revision field goes from 0x1300 to 0x1301. Bit 0's net moves from the output of its TIELO
  (``u_csr.g_revision[0].u_bit.g_low.u_tie``) to that of ``spare_revision_0``, the TIEHI beside it.
- The next state of ``u_csr.ack_error`` (net ``_37901_``) passes through a spare NAND2 and inverter before
  the register's D pin, with the NAND2's other input on the group's spare TIEHI. The nearest free NAND2
  of lane 1's fence is ``spare_lane1_2_nand2_1``, 13.9 um from the register.

Only the nets that lost or gained a pin lost their wires. An incremental global route and a detailed route
wired them again, and no cell was moved or added.

Spares used: ``spare_revision_0``, ``spare_lane1_2_nand2_1``, ``spare_lane1_2_inv_1`` and
``spare_lane1_2_tiehi_1``.

Nets routed again (the script's list): ``_29134_`` (revision bit 0), ``_37901_``, ``metal_eco_1_enable``,
``metal_eco_1_nand``, ``metal_eco_1_next`` and ``spare_lane1_2_low`` (the group's tie net, which lost the
three spare inputs). Sign-off's frozen check counts the same 6 nets rerouted.

Results
-------

Slack is the worst over the changed nets, from the router's extraction of each layout and the functional
constraints with the tree marked as built, one corner a session (scripts/metal_eco_timing.tcl). Wire
lengths were read from the two DEF files.

=====================================  ======================  ==================================
Item                                   Start                   Trial
=====================================  ======================  ==================================
Revision field                         0x1300                  0x1301
Setup, SS (ps)                         +317.7                  +247.8
Hold, SS (ps)                          +104.9                  +160.1
Setup, FF (ps)                         +523.0                  +490.0
Hold, FF (ps)                          +44.8                   +70.9
Wire of revision bit 0                 0.22 um on M1 and M2    0.05 um on M1 and M2
Wire from the driver to the D pin      0.19 um                 13.4, 0.9 and 13.1 um (three nets)
Enable wire (TIEHI to NAND2)           none                    4.2 um
=====================================  ======================  ==================================

The AND costs 70 ps of setup at SS on the changed nets, which keep +247.8 ps. Sign-off's frozen check
compared the trial's DEF with the start's, keeping base layers, pins and outline
(signoff/silistra_dll_metal_trial.toml):

::

    PASS  frozen       3 of 3 items passed, 95 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=6
    SIGNOFF PARTIAL silistra_dll_metal_trial (not signed off): 1 passed; not run: lock, design, ...

The whole target took 2 minutes 3 seconds beside a fresh-clone layout run. The frozen check's figures count 2
cells added and 1 removed although the cell lists are the same: its netlists leave out a cell with no
connected pin, which at the start were ``spare_revision_0`` and ``spare_lane1_2_tiehi_1`` and in the trial
is bit 0's own TIELO. Its items compare the layout, and all three pass.

Spare flops on clock leaves
---------------------------

The plan joins a spare flop's clock pin to a leaf net of its domain when a fix needs a register. No run had
done it, so a second change (flow/metal_trial_flops.tcl, after the first in ``METAL_TRIAL_CHANGES``) clocks
two spare SDFHx1 on the same copy: one in lane 1's fence on rx_clk1 and one in the logic band west of the
deskew fence on core_clk. The run is ``make metal-trial`` at commit 0c52c23, with ``METAL_LAYOUT`` on
release 1.3's routed layout in the main working build (DEF sha256 f5c606e5...), read only. It made the
first change exactly as above, and took 1 minute 38 seconds on 4 threads.

Each flop follows a register of its domain on an ungated leaf. Its D moves from the group's tie to the
register's QN net, and its clock pin to the leaf net that clocks the register. SE and SI stay on the tie.
The change stops if the register is clocked through a clock gate or from another port, if the nearest free
spare flop lies outside the region, or if SE or SI is not on the group's tie.

We took the register's leaf and not the leaf nearest to the flop. In lane 1's fence the nearest rx_clk1
leaf, 0.81 um from the flop, is the gated clock of an elastic-buffer entry (``clknet_leaf_1__17150_``), so
a flop there would capture only when that entry is written. On its register's leaf the hold check from the
register to the flop also sees almost no skew. In the band the register's leaf is the nearest one.

===============================  =============================  ===============================
Item                             Lane 1 fence, rx_clk1          West logic band, core_clk
===============================  =============================  ===============================
Spare flop                       ``spare_lane1_2_flop_2``       ``spare_bandwest_2_flop_1``
Register (D from its QN)         ``u_lane_rx1.in_word_q[9]``    ``u_rx_frame.hold_q[22]``
Leaf net                         ``clknet_leaf_22_rx_clk1``     ``clknet_leaf_27_clock_tap_2``
Flop to the leaf's nearest pin   5.35 um                        0.65 um
Flop to the leaf's buffer        17.01 um                       8.05 um
Leaf wire, start and trial       33.26 and 32.76 um             26.33 and 26.65 um
QN net wire, start and trial     2.36 and 8.21 um               1.98 and 2.25 um
===============================  =============================  ===============================

Distances are from cell origin to cell origin (x plus y), as the change script measures them. Wire lengths
were read from the two DEF files, vias left out. The trial routed 11 nets again: the 6 of the first change,
both leaves, both QN nets and the band group's tie net (``spare_bandwest_2_low``).

Timing is on the router's extraction of each layout, one corner a session, with the functional constraints
and the tree marked as built (scripts/metal_flop_timing.tcl). Each cell gives start, then trial. Insertion
is the rising clock's late arrival at the leaf's register clock pins other than the spare flop's, and skew
is the spread of the clock's arrivals over all its register clock pins, as in the clock report.

==============================  ==================  ==================  ==================  ==================
Item                            rx_clk1 leaf, SS    rx_clk1 leaf, FF    core_clk leaf, SS   core_clk leaf, FF
==============================  ==================  ==================  ==================  ==================
Pin capacitance (fF)            5.83, 6.28          6.75, 7.27          11.65, 12.10        13.51, 14.03
Wire capacitance (fF)           4.57, 4.27          4.57, 4.27          4.14, 4.29          4.14, 4.29
Earliest insertion (ps)         151.62, 152.62      85.99, 87.16        256.83, 257.22      149.46, 149.64
Latest insertion (ps)           152.16, 153.64      86.51, 88.30        257.66, 258.37      150.38, 150.91
Spare flop's clock (ps)         -, 151.48           -, 85.96            -, 258.40           -, 150.94
Clock skew (ps)                 13.89, 13.89        9.77, 9.77          59.31, 59.31        35.16, 35.16
Spare flop setup slack (ps)     -, +605.2           -, +694.5           -, +640.2           -, +711.7
Spare flop hold slack (ps)      -, +95.9            -, +40.4            -, +73.8            -, +30.7
==============================  ==================  ==================  ==================  ==================

Each leaf gained the flop's clock pin, 0.45 fF at SS and 0.52 fF at FF. The band leaf gained 0.15 fF of wire,
and its latest insertion rose by 0.71 ps at SS and 0.53 ps at FF. The lane 1 leaf lost 0.30 fF of wire but
its insertion rose by 1.48 ps at SS and 1.79 ps at FF. Its route changed as a whole: 25.7 um of it ran on
M7 at the start and none in the trial, where it runs on M2 to M5, because the ECO drops every wire of a
touched net and routes the net again. Neither leaf holds the earliest or latest register of its clock, so
the skew of rx_clk1 and core_clk did not change (to 0.01 ps).

The flops' hold rests on the register's clock-to-output delay (49.7 ps at FF for ``in_word_q[9]``), since
both pins hang on one leaf. The lane 1 flop is clocked 1.2 ps before its register at FF, which is on the
safe side for hold. Over the 11 rerouted nets the worst setup was +244.4 ps at SS (start +301.9) and the
worst hold +23.0 ps at FF (start +19.6), by scripts/metal_eco_timing.tcl.

The frozen check passed, with the two clocked flops counted among neither added nor moved cells:

::

    PASS  frozen       3 of 3 items passed, 65 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=11
    SIGNOFF PARTIAL silistra_dll_metal_trial (not signed off): 1 passed; not run: lock, design, ...

The detailed route ended with no violations and the antenna check found none. The checks were each seen
failing once on a bad input. The change stopped on a gated register (``u_lane_rx1.g_entry[4].word_q[9]``
in place of ``in_word_q[9]``) and on a band flop asked for in the wrong region (``bandeast``, where the
nearest free flop was ``spare_bandwest_2_flop_1``). The report script stopped with no report on a leaf net
that does not exist (``clknet_leaf_99_rx_clk9``) and on a flop whose clock pin is on another leaf.

Not checked for the flops: the whole sign-off of the changed layout (routing DRC, LVS, clock checks and
all-path slack), scan-mode timing, the equivalence of the changed netlist, a simulation with the flops
clocked, and power. The hand-off read-back and CI's early check expect every spare flop to be unclocked, so
both would count these two, and they were not run on the trial.

Earlier trials
--------------

On release 1.3's fourth layout (commit 3efef11) the same change passed the frozen check with 7 nets
rerouted by its count, and the changed nets kept +182.5 ps of setup at SS and +85.7 ps of hold at FF.


On release 1.3's first layout the same change passed the frozen check too (6 nets rerouted, setup +140.1
ps at SS and hold +93.3 ps at FF on the changed nets), but it showed two faults of that layout. Only bits
2, 3 and 4 of the revision field had their spare tie within 1 um. The others lay 2.8 to 12.8 um away, on
or beyond the edge of lane 1's fence, so bit 0's new wire was 13 um long and climbed to M6. The tie cells
of group ``spare_lane1_2`` stood above the fence, 17 um from its gates, which made a 20 um enable wire.
The flow's joining of new cells to the fences passes tie cells by, since their LEF class is not plain
core, and the legalizer parted the revision pairs. The layout now adds the fenced spares to their fence's
group by name and fixes each revision pair on neighbouring sites, and the floorplan check holds both.

Failures
--------

Before the release 1.3 layout was ready, we tried the recipe on a scratch copy of release 1.2's routed
layout, into which 16 revision tie pairs and two groups of lane 1 spares had been placed over decap cells.
There the frozen check failed twice before its configuration was right:

::

    ERROR frozen       0 of 1 items passed, 3 s
            error run: openroad exited with 1: ... unknown library cell referenced (fakeram_256x64) ...

    ERROR frozen       0 of 1 items passed, 21 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129; ...

The first lacked the SRAM's macro entry. The second had the router's database as its start, which the
sign-off command's OpenROAD can't read, so the start is the routed layout's DEF.

Release 1.4's first layout
--------------------------

With ECO 2's change section gone from flow/metal_eco.tcl, ``make metal-trial`` ran on release 1.4's first
layout (record "Speed 01") at commit 297a2a5, in 3 min 1 s. The trial now writes revision 0x1401 over
0x1400. It used six spares and routed eleven nets again, as on release 1.3, and the frozen check passed
with base layers, pins and outline unchanged:

::

    Revision field 0x1400 changed to 0x1401.
    u_csr.ack_error$_DFFE_PP_ D: _37977_ through spare_lane1_2_nand2_2 and spare_lane1_2_inv_1 (12.8 um away), enable from spare_lane1_2_tiehi_1.
    start SS: worst setup 247.4 ps, worst hold 69.1 ps
    trial SS: worst setup 216.7 ps, worst hold 76.5 ps
    start FF: worst setup 453.8 ps, worst hold 24.7 ps
    trial FF: worst setup 435.8 ps, worst hold 28.7 ps
    figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=11

The spare flops went to spare_lane1_2_flop_3 on rx_clk1's leaf clknet_leaf_20_rx_clk1 and
spare_bandwest_2_flop_2 on core_clk's clknet_leaf_35_clock_tap_2, each their feeding register's leaf. The
trial times the changed nets with the flow's constraints, which this layout reads at the fast grade.

Not checked
-----------

The trial's routing, DRC, LVS and whole-design slack in sign-off, the equivalence of the changed netlist
with the RTL at revision 0x1301, and a simulation of it.
