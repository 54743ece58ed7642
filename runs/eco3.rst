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

Equivalence
-----------

``make eco-equiv`` proved the routed netlist equal to the patched RTL (EQUIVALENT, exit 0, in about two
minutes on four threads), with scan_en held at 0 and the scan outputs taken off. ``make eco-equiv-fault``
turned the guard's last NAND3 (``spare_eastend_1_nand3_1``) into a NOR3 in a copy and compared it with the
routed netlist register by register:

::

    Found difference for PO: u_tx_dll.in_ready_q$_DFF_P_:data (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

Sign-off
--------

Both configurations ran in full with ``--record`` on the working build at commit 3980b43, whose sources and
scripts the records' commit f44bd19 carries unchanged:

::

    SIGNOFF PASS silistra_dll_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS silistra_dll_eco3_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed
    figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=34

The frozen check's netlists leave out cells with no connection, so the revision tie pair counts one cell
added and one removed. The 34 nets rerouted are the change's own list.

==================================  =====================  =====================  ===========================
Figure                              Release 1.4            Release 1.4.1          Goal
==================================  =====================  =====================  ===========================
setup, func SS, standard            +101.0 ps              +101.0 ps              at least +20 ps
setup, func SS, fast                +28.3 ps               +28.3 ps               at least +10 ps
setup, func TT / FF, standard       +185.6 / +233.3 ps     +185.6 / +233.3 ps     met
setup, scan SS / TT / FF            +204.1 / +353.8 /      the same               met
                                    +432.8 ps
hold, FF / SS / TT, both modes      +5.6 / +19.8 / +12.3   the same               at least +3 ps
                                    ps
power, standard / fast (estimates)  75.57 / 79.90 mW       75.57 / 79.90 mW       76.5 / 84.5 mW
cell area                           9,651.2 um2            9,651.2 um2            9,900 um2
IR drop, standard / fast            1.84 / 2.02%           1.84 / 2.02%           3%
hold buffers                        719                    719                    1,000
==================================  =====================  =====================  ===========================

The changed path's own slack is in the plan's section on ECO 3; it is not the worst path at either grade.
The bench list of release 1.4.1 runs release 1.4's whole list with rx_link and tx_replay under
``+size_checks``, the exactly-full cases included, and passes at both grades; coverage is 99.35% of lines and
98.82% of branches, and the mutant runs caught 27 of 30 (90%) and 19 of 20 in control (95%), with release
1.4's survivors 10, 11, 21 and 93. Release 1.4's own configurations, run on the same commit's bench, end
open on the listed erratum:

::

    SIGNOFF FAIL silistra_dll (not signed off): 26 passed; failed: coverage, mutants, gatesim; open: bench
    SIGNOFF OPEN silistra_dll_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The first of these ran before the gate-simulation, coverage and mutant rows joined the pending list; the
second, after. Their bench fails only the run test=tx_replay with ``+size_checks``, at the erratum's case:

::

    5325.200 ns ERROR replay buffer with 34 words free: 32 TLPs sent, 31 expected, and the next one held back
    5381.600 ns ERROR replayed seq 32 differs from the TLP first sent

Own checks on the ECO's layout
------------------------------

``make eco-own-checks`` and the power report:

::

    clock_report: PASS (standard and fast)
    gray_report: PASS: every Gray pointer bus within 640.0 ps and a spread of 200.0 ps
    vt_share: PASS: SLVT share 8.1%, limit 25%
    xcheck: PASS (RTL and final netlist)
    SCAN PASS all 16 chains
    check_grt: PASS: no gcell edge over capacity
    719 instances named hold* in the final DEF, limit 1000.

core_clk at SS keeps 43.7 ps of skew and 212.9 to 293.5 ps of insertion, against release 1.4's 43.6 ps and
293.4 ps: the clock nets were not touched, and the extraction of their neighbours moved.

Masks
-----

``make mask-list`` compares release 1.4's merged GDS with release 1.4.1's layer by layer, judging each
difference on the flattened layout in its area:

::

    changed layers: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing,
    40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing, 55/0 V5 drawing, 60/0 M6 drawing, 65/0 V6 drawing,
    70/0 M7 drawing

Every base layer, V0, M1, V7, M8, V8, M9 and the pin, label and Vt layers are the same. The comparison first
ran for 37 minutes without ending: 591 via placements differ, and the script searched all 660,000 top-cell
instances for each of them. It now indexes them once (42 s), and compares release 1.4's GDS with itself as
"no layer changed".

What failed or went unchecked
-----------------------------

- Four layouts of the change missed timing before the kept one (section "What failed on the way").
- The equivalence job against the RTL gives no answer on a changed netlist, so the negative check compares
  netlist against netlist.
