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

Not checked
-----------

The trial's routing, DRC, LVS and whole-design slack in sign-off, the equivalence of the changed netlist
with the RTL at revision 0x1301, and a simulation of it.
