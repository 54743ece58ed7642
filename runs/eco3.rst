ECO 3: replay buffer exactly full, metal-only (release 1.4.1)
=============================================================

Every release from 1.0 to 1.4 takes a TLP into a replay buffer that is exactly full, over the oldest held
TLP (interface notes, section "Transmit", erratum). Release 1.4.1 fixes it in metal on release 1.4's routed
layout: no new TLP while the fill reads 0 and a TLP is held, and revision 0x1401. The RTL, model and bench
changes are patches in eco/ that ``make eco-src`` applies to a copy in build/eco3/src; flow/metal_eco3.tcl
holds the change, which flow/metal_eco.tcl makes on a copy of release 1.4's routed database;
signoff/silistra_dll_eco3.toml and signoff/silistra_dll_eco3_fast.toml sign it off at both grades with the
locked limits, a [frozen] table against release 1.4's routed DEF and release 1.4's goals. The change's
logic, spares and timing are in the plan, section "ECO 3: replay buffer exactly full (release 1.4.1)".

The runs below were made in the working build of this change, on release 1.4's layout rebuilt with its
checksums (6_final.v 2d64f16138138644a8957ee6395699ad, 6_final.def e7d198397040bcced96b1d6e0bd267c2).

The room path before the change
-------------------------------

We read the intake register's paths on release 1.4's layout at the fast grade before choosing the spares
(``signoff run signoff/silistra_dll_fast.toml --only slack``, then scripts/eco_paths.tcl on its extraction):

::

    pin                                         setup     hold  setup endpoint
    _57905_/Y                                   119.1    125.6  u_tx_dll.in_ready_q$_DFF_P_/D
    _57907_/A3                                  119.1    125.6  u_tx_dll.in_ready_q$_DFF_P_/D

The room test (``_57905_``, a NAND2 into the AO32's A3) ends the subtractor's ripple chain at SS: fill bit
8's sum arrives at 738 ps of the 727 ps cycle's 947 ps required time, so the room path has 119 ps of setup.
Gates on that path had room for about three more stages at the fast grade's +10 ps goal, so spare gates were
tried before a spare flop.

What failed on the way
----------------------

Each attempt was a full ``make eco-layout``, an equivalence run (all EQUIVALENT) and a slack run. The worst
setup at SS:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Worst setup at SS
     - Path
   * - 1. Eight gates, the guard into an AOI22 as the room gate, all ten fill bits from the sums, the old NAND2 reused
     - standard grade +6.5 ps (full run)
     - fill bit 6's sum (124.9 ps under two loads), NOR3, NAND2, NOR3, AOI22, AO32
   * - 2. The late bits 6 to 9 at most one gate before the AOI22
     - fast grade -61.5 ps
     - bit 9's sum, 151.3 ps under 5.0 fF (two spare inputs 13 um away), NOR3, AOI22
   * - 3. The guard on the AO32's early input A2 through a spare AO22, pointer bits 6 to 9 compared at the registers by XOR2s
     - fast grade -0.8 ps
     - bit 3's sum (137.4 ps under 4.2 fF), then four spares
   * - 4. Sum bits 3 and 5 into the last NAND3
     - fast grade -40.0 ps
     - the held count's inverter (``_47926_``, 10 loads, 617 ps), then six spares

The kept change is attempt 4 with the held count's zero test itself (``_27249_``) in a NOR2 before the last
gate and the NAND3 of bits 0, 1 and 3 taken nearest the AO32. Its changed path has +49.1 ps at the fast
grade's SS, and the layout's worst stays release 1.4's own +28.3 ps. The lesson of attempts 1 to 3: an FAx1's sum output drives a spare input 13 to 17 um away about 100 ps
slower than its own loads, and the RVT spares with group-to-group wires take 60 to 110 ps a stage at SS.
The kept change therefore reads the slow sums only for bits 0 to 5, compares bits 6 to 9 at the pointer
registers, puts the latest inputs into the last gate, and joins the AO32 at the early input, leaving the room
test's gates and loads alone. A fifth layout that took the NAND3 of bits 0, 1 and 3 from a group 23.7 um
from the gate it feeds was stopped before its slack run and not measured, since those sums would have driven
that wire.

The equivalence job of ``make eco-equiv`` run on a copy of attempt 2's netlist with the AOI22 turned into an
OAI22 ended with no answer (exit 2, INCONCLUSIVE) after 13 min 45 s: its registers are free, and the
difference reaches a port only through a full buffer. ``make eco-equiv-fault`` therefore compares the routed
netlist with its changed copy register by register, which ends NOT-EQUIVALENT in seconds.

The change
----------

The metal-only stage's log (``make eco-layout``):

::

    Revision field 0x1400 changed to 0x1401.
    spare_eastend_1_nand3_1 (16.3 um from _57907_): A=_37586_, B=eco3_fill_0_to_4_clear, C=eco3_held_and_pointers_same -> eco3_not_exactly_full
    spare_eastend_1_ao22_1 (0.6 um from spare_eastend_1_nand3_1): A1=_37574_, A2=eco3_not_exactly_full -> eco3_early_terms
    spare_eastend_1_nor3_1 (2.2 um from spare_eastend_1_nand3_1): A=_37584_, B=_37580_, C=eco3_fill_0_1_3_set -> eco3_fill_0_to_4_clear
    spare_sramrow_12_nand3_1 (17.2 um from _57907_): A=_37596_, B=_37578_, C=_37582_ -> eco3_fill_0_1_3_set
    spare_eastend_1_nor2_2 (1.4 um from spare_eastend_1_nand3_1): A=_27249_, B=eco3_pointers_6_to_9_differ -> eco3_held_and_pointers_same
    spare_eastend_1_nand2_1 (0.3 um from spare_eastend_1_nor2_2): A=eco3_pointers_6_7_same, B=eco3_pointers_8_9_same -> eco3_pointers_6_to_9_differ
    spare_eastend_1_nor2_1 (0.6 um from spare_eastend_1_nand2_1): A=eco3_pointer_6_differs, B=eco3_pointer_7_differs -> eco3_pointers_6_7_same
    spare_eastend_2_nor2_2 (21.5 um from spare_eastend_1_nand2_1): A=eco3_pointer_8_differs, B=eco3_pointer_9_differs -> eco3_pointers_8_9_same
    spare_sramrow_12_xor2_1 (16.0 um from _57907_): A=_07344_, B=_16384_ -> eco3_pointer_6_differs
    spare_eastend_1_xor2_1 (18.0 um from _57907_): A=_07345_, B=_16385_ -> eco3_pointer_7_differs
    spare_bandeast_3_xor2_1 (24.7 um from _57907_): A=_07346_, B=_16386_ -> eco3_pointer_8_differs
    spare_eastend_3_xor2_1 (34.8 um from _57907_): A=_07347_, B=_16387_ -> eco3_pointer_9_differs
    13 spares used (...), 34 nets routed again (...)

The incremental route ended with 0 violations and 0 antenna violations, and no cell was added, moved or
resized. The floorplan check of the ECO's layout with the list of used spares:

::

          region     groups spares  used  free
          eastend         4     88     9    79
          bandeast        3     66     1    65
          sramrow        12    264     2   262
          revision        -     16     1    15
          total          29    654    13   641
    pass  spares: every region keeps the plan's mix free less its used spares (all do)
    pass  spares: every used spare is in the list of used spares (0 not)
    pass  spares: every spare in the list is used (all 13 are)

The change's picture (``make eco-picture``, doc/images/eco3.png) frames the used spares red and the rewired
cells blue, with the rerouted nets' wires by layer.
