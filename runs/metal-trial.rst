Metal-only trial on release 1.3's base layers
=============================================

We changed a copy of release 1.3's routed layout in metal alone, as the plan's section "Metal-only trial"
asks, to show that its spares and revision ties take a fix without new base layers. Nothing of the trial
ships. The run is ``make metal-trial METAL_LAYOUT=build/layout13`` at commit 64fe16b, on the first full
build of release 1.3 (commit 9ba1ad1). Its 6_final.odb, .def, .v and .sdc were copied out of that build
before the trial, and the trial copies them again into build/metal-trial/start (sha256 of 6_final.odb
7071893856b0..., of 6_final.def b436f13cfd17...).

Change
------

flow/metal_eco.tcl finds every object by query and makes two edits:

- The revision field goes from 0x1300 to 0x1301. Bit 0's net moves from the output of its TIELO
  (``u_csr.g_revision[0].u_bit.g_low.u_tie``) to that of ``spare_revision_0``, a TIEHI.
- The next state of ``u_csr.ack_error`` (net ``_37901_``, driven by an AO32x1) passes through a spare NAND2
  and inverter before the register's D pin, with the NAND2's other input on the group's spare TIEHI. The
  nearest free NAND2 of lane 1's fence is ``spare_lane1_2_nand2_1``, 12.3 um from the register.

Only the six nets that lost or gained a pin lost their wires. An incremental global route and a detailed
route wired them again, and no cell was moved or added. The router left 3 violations after its first
iteration and none after its second, and the antenna check found none. No pin lost its access point, so
the script's second route was not needed.

Spares used: ``spare_revision_0``, ``spare_lane1_2_nand2_1``, ``spare_lane1_2_inv_1`` and
``spare_lane1_2_tiehi_1``.

Nets routed again: ``_29134_`` (revision bit 0), ``_37901_``, ``metal_eco_1_enable``, ``metal_eco_1_nand``,
``metal_eco_1_next`` and ``spare_lane1_2_low`` (the group's tie net, which lost the three spare inputs).

Results
-------

Slack is the worst over the changed nets, from the flow's extraction of each layout
(``extract_parasitics`` with the platform's rules) and the functional constraints with the tree marked as
built, one corner a session (scripts/metal_eco_timing.tcl). In both layouts the worst path ends at
``u_csr.ack_error``'s D pin. Wire lengths were read from the two DEF files.

=====================================  ======================  ==================================
Item                                   Start                   Trial
=====================================  ======================  ==================================
Revision field                         0x1300                  0x1301
Setup, SS (ps)                         +210.4                  +140.1
Hold, SS (ps)                          +156.1                  +211.8
Setup, FF (ps)                         +492.1                  +458.8
Hold, FF (ps)                          +67.0                   +93.3
Wire of revision bit 0                 0.05 um on M1 and M2    13.0 um on M1 to M6
Wire from the AO32 to the D pin        0.3 um                  12.9, 0.7 and 12.8 um (three nets)
Enable wire (TIEHI to NAND2)           none                    20.2 um
=====================================  ======================  ==================================

The AND costs 70 ps of setup at SS on this path: 16 ps at the AO32, which now drives 2.9 fF in place of
0.5 fF, 33 ps in the NAND2, 19 ps in the inverter and a little wire. The path keeps +140 ps.

Sign-off's frozen check compared the trial's DEF with the start's, keeping base layers, pins and outline
(signoff/silistra_dll_metal_trial.toml):

::

    PASS  frozen       3 of 3 items passed, 74 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=6
    SIGNOFF PARTIAL silistra_dll_metal_trial (not signed off): 1 passed; not run: lock, design, ...

The whole target took 1 min 41 s: the copy 2 s, the change and its routing 4 s, the four timing sessions
20 s and the frozen check 75 s.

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

Noticed and left alone
----------------------

- The spare revision ties do not stand beside their ties. Only bits 2, 3 and 4 have their spare within
  1 um. The others lie 2.8 to 12.8 um away. Every revision tie is inside lane 1's fence (x 271.44 to
  316.44 um, y 2.16 to 33.48 um), and every spare tie is on or beyond its edge, at y 33.48 to 33.75 um or
  at x 269.7 to 271.2 um. This is why bit 0's new wire is 13 um long and climbs to M6, where the plan
  expects M1 and M2.
- The tie cells of group ``spare_lane1_2`` (its TIELO, TIEHI and spare TIELO) stand at y 34.3 to 34.6 um,
  above the fence, while its gates lie at y 17.0 to 18.6 um. Hence the 20 um enable wire.
- The frozen check's figures count 2 cells added and 1 removed although the cell lists are the same. Its
  netlists leave out a cell with no connected pin, which at the start were ``spare_revision_0`` and
  ``spare_lane1_2_tiehi_1`` and in the trial is bit 0's own TIELO. Its items compare the layout, and all
  three pass.

Not checked: the trial's routing, DRC, LVS and whole-design slack in sign-off, the equivalence of the changed
netlist with the RTL at revision 0x1301, and a simulation of it.
