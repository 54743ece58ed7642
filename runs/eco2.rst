ECO 2: reserved DLLP types, metal-only (release 1.3.1)
=====================================================

Release 1.3 counts in error counter 9 every DLLP whose CRC fails and every DLLP of a reserved type. Partners
that support the data link feature exchange send a Data Link Feature DLLP (type 02, reserved for this block)
at every link up, and the bridge's software reads counter 9 as its Bad DLLP count. From release 1.3.1 a DLLP
with a good CRC and a reserved type is discarded uncounted, and counter 9 counts only DLLPs whose CRC fails
(interface notes, section "Registers"). The revision field becomes 0x1301, so the ID reads 0x5D111301.

The change is made in metal alone on release 1.3's routed layout (commit d432e25 rebuilds it), from its
spares. The RTL, model and bench changes are patches in eco/ that ``make eco-src`` applies to a copy in
build/eco2/src; flow/metal_eco.tcl holds the change; signoff/silistra_dll_eco2.toml signs it off with the
locked limits, a [frozen] table against release 1.3's routed DEF and its own goals. The figures below come
from the sign-off run with ``--record`` of the working build at commit a527cce, and the fresh-clone
``make signoff`` at the same commit found the same DEF (same checksum) and the same figures
(runs/release-1.3.1.rst).

The change
----------

In the RTL the next state of ``u_rx_dll.dllp_error`` goes from "valid and not (CRC good and a known type)"
to "valid and CRC failed" (eco/rtl.patch), and ``REVISION`` from 16'h1300 to 16'h1301.

The cone of the register in release 1.3's routed netlist, found by query in the recipe (its log line):

::

    Cone of u_rx_dll.dllp_error$_DFF_P_ D (_37731_): _57901_ (AO32x1_ASAP7_75t_R); A1 = B1 _37730_ from
    port:test_mode, u_rst_core.stage4_q$_DFF_P_, u_rx_dll.dllp_valid_q$_DFF_P_; A2 _16611_ from
    u_rx_dll.dllp_fc_q QN; A3 _16612_ from u_rx_dll.dllp_acknak_q QN; B2 _37729_ from the 16 registers
    u_rx_dll.dllp_syndrome_q.

=======  ===========================================  ====================================================
Pin      Net                                          Function
=======  ===========================================  ====================================================
A1, B1   _37730_, NOR2 ``_57900_``                    DLLP valid, and the core out of reset
A2       _16611_, QN of ``u_rx_dll.dllp_fc_q``        not a flow-control type
A3       _16612_, QN of ``u_rx_dll.dllp_acknak_q``    not ACK or NAK
B2       _37729_, NAND2 of two AND trees              syndrome not zero (CRC failed)
Y        _37731_, D of ``u_rx_dll.dllp_error``        A1.A2.A3 + B1.B2
=======  ===========================================  ====================================================

The AO32's second term is already the new condition, valid and CRC failed. The new condition therefore needs
no gate: holding A2 at 0 removes the first term, the reserved types with a good CRC. A spare NAND2 and
inverter building the AND of _37730_ and _37729_ onto the D pin would have served too, with an extra stage,
four nets rerouted in place of one new net, and the AO32 left driving nothing.

The recipe checks this structure by query (the driver's cell, A1 and B1 on one net, the drivers of A2 and A3,
and the registers behind B1 and B2) and stops if the netlist differs, so it can't be replayed on another
layout by mistake.

Spares used
-----------

=============================  ========  ========================  ==============================================
Spare                          Cell      Group                     Distance (x plus y)
=============================  ========  ========================  ==============================================
``spare_bandwest_3_tielo_1``   TIELOx1   bandwest 3 (logic band)   16.6 um from the AO32, 18.4 um from the register
``spare_revision_0``           TIEHIx1   revision pair of bit 0    on the next sites of bit 0's TIELO
=============================  ========  ========================  ==============================================

The TIELO is the nearest free spare TIELO to the AO32, and lies inside the plan's 34.5 um reach. Revision
bit 0's net moves from its own TIELO (``u_csr.g_revision[0].u_bit.g_low.u_tie``) to the spare TIEHI beside
it. The floorplan check on the ECO's layout counts 2 used and 652 free spares, and holds the free ones to
the plan's mix less the used ones (bandwest 65 free of 66, revision ties 15 of 16). No cell was added,
moved, resized or removed, and no hold buffer was added.

Nets routed again
-----------------

Only the nets that lost or gained a pin lost their wires; an incremental global route and a detailed route
rewired them (0 violations, 0 antenna violations). Lengths and layers from the two DEF files
(scripts/net_wires.py):

======================  ===========================================  ==========================================
Net                     Release 1.3                                  Release 1.3.1
======================  ===========================================  ==========================================
``_16611_`` (fc QN)     8.91 um: M2 2.61, M3 5.83, M4 0.47; 10 vias  8.33 um: M2 2.92, M3 5.42; 8 vias
``_29134_`` (rev. bit)  0.22 um on M2; 2 VIA12                       0.05 um on M2; 2 VIA12
``eco2_reserved_off``   none                                         16.69 um: M2 0.58, M3 11.47, M4 4.64; 10 vias
======================  ===========================================  ==========================================

The incremental route's congestion table counts the rerouted nets alone (45 gcell-edge tracks of demand) and
has no edge over capacity (the own global-route check on the ECO). The D net ``_37731_`` and every other net
kept its wires.

Masks
-----

The GDS layers whose shapes differ from release 1.3's (``make mask-list`` on the two hand-offs, judged on the
flattened layout around each difference): M2, V1, V2, M3, V3 and M4. M1 is unchanged, since the vias that
were taken off or added land on the cells' own M1 pins. The base layers, M5 to M9 and the pin, label and
Vt layers are the same. Comparing release 1.3's GDS with itself gives "no layer changed", and a wrong top
cell fails.

Timing of the changed paths
---------------------------

Worst slack through each pin on each layout's own sign-off extraction and functional constraints, one corner
a session (``make eco-paths``), in ps. B1 carries the same net as A1.

==========================  ================  ================  ================  ================
Pin                         SS setup          SS hold           FF setup          FF hold
==========================  ================  ================  ================  ================
``_57901_/B1``              358.3 -> 358.3    82.8 -> 82.8      557.7 -> 557.7    33.4 -> 33.4
``_57901_/B2``              456.5 -> 456.6    125.3 -> 125.3    619.3 -> 619.3    55.0 -> 54.9
``_57901_/Y``               358.3 -> 358.3    76.7 -> 82.8      557.7 -> 557.7    29.9 -> 33.4
``dllp_fc_q/QN``            576.4 -> 591.4    56.3 -> 52.3      676.9 -> 686.9    18.8 -> 16.6
==========================  ================  ================  ================  ================

The register's earliest path ran through the first term, so its hold at FF rose from +29.9 to +33.4 ps.
The flow-control register's output keeps its loads but one, and its worst hold path moves to
``u_rx_dll.fc_valid`` (+16.6 ps at FF). The changed paths meet hold at FF as routed, so no hold buffer or
spare buffer is needed.

Frozen check and sign-off
-------------------------

The fresh-clone ``make signoff`` at a527cce, release 1.3.1's configuration (signoff/silistra_dll_eco2.toml):

::

    PASS  frozen       3 of 3 items passed, 141 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=3
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  rtl          7 of 7 items passed, 570 s
    PASS  bench        18 of 18 items passed, 114 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 730 s
    PASS  slack        42 of 42 items passed, 169 s
    PASS  drc          3 of 3 items passed, 586 s
    PASS  lvs          7 of 7 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 57 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS silistra_dll-eco2: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check's netlists leave out cells with no connected pin. It counts as added the two spares that
gained a connection (``spare_bandwest_3_tielo_1`` and ``spare_revision_0``) and as removed bit 0's own
TIELO, which lost its only one, although the cell list is the same; cells_added therefore has no goal.
The goal on nets_rerouted is the three nets that the change rewires.

Timing at every corner in both modes is release 1.3's: setup func +54.1 / +169.2 / +227.2 ps and scan
+176.7 / +337.6 / +422.9 ps at SS / TT / FF, hold +5.8 / +16.7 / +10.0 ps at FF / SS / TT in both modes,
since the changed paths have more slack than these ends. The equivalence of the routed netlist with the
patched RTL (``make eco-equiv``) passed. The own checks on the ECO's layout pass with release 1.3's
figures: clock insertion and skew, Gray buses (137.6 ps, spread 35.6 ps), SLVT 4.9%, four-state reset on
the patched RTL and on the final netlist, scan shift through all 16 chains, the floorplan check with 2
spares used and 652 free, and the incremental route with no edge over capacity. Power is 75.01 mW (an
estimate) with 848 hold buffers, as in release 1.3.

Two fault rows of the configuration are caught: ``reserved_type_counted`` (release 1.3's counting rule in
the patched RTL; the bench fails) and ``unlisted_spare`` (a spare inverter joined to the AO32's A3 without
being listed; the floorplan check fails with "every used spare is in the list of used spares (1 not:
spare_bandwest_3_inv_1)").

The recipe's cone check was run once on the ECO's own layout, where A2 is already on the tie, and stopped:

::

    Error: metal_eco.tcl, 281 No input of the first term of _57901_ comes from the inverted output of u_rx_dll.dllp_fc_q*.

.. image:: ../doc/images/eco2.png

The changed region (``make eco-picture``): used spares framed red (left, the TIELO in the west band; right,
revision bit 0's TIEHI), the AO32, the register and the flow-control register framed blue, and the wires of
the rerouted nets by layer (M2 blue, M3 cyan, M4 orange). Nets that reach beyond 60 um set no panel's
extent.

Not checked
-----------

- The bench has no frame that pairs a reserved DLLP with an ACK or NAK; the pairs are with UpdateFC, and
  the replay count shows that no reserved DLLP is taken as an ACK.
- The bench list took 44 s in the fresh-clone run (40 s in the working build), over sign-off's 40 s
  guideline, since the ahb run saturates counter 9. Sign-off passes and notes it.
- The incremental global route's congestion table counts only the rerouted nets' demand.
- The mask list compares the two hand-offs' GDS; it is a list for the mask order, and the frozen check, not
  the list, judges the base layers.
