Release 1.2
===========

Release 1.2 is release 1.1's function, bench, pins and outline, with ECO 1 in the sources, built from
synthesis with the power and area recovery of runs/power-02.rst. Its layout sources (RTL, constraints, flow
and settings) have not changed since commit 780c6ea; the later commits change the hand-off's read-back, the
records and the integration notes.

We cloned the project afresh, linked an empty build folder under /var/cache, and ran the three steps of the
release with an empty HOME, on the Makefile's eight threads. ``make signoff`` and the release run ran at
commit 37580eb, the release run beside a first ``make handoff``. That ``make handoff`` failed, the read-back
was mended (commit 2ee193f), the clone was brought to that commit, and a second ``make handoff`` passed
there on the same build.

An earlier fresh clone at commit 780c6ea had given the same sign-off (``make signoff`` rc 0 in 24 minutes 30
seconds, the same figures); its ``make handoff`` failed at the read-back of the parasitics (below), and the
machine's restart then took its build folder with the release run that was under way.

``make signoff``
----------------

Synthesis, the layout to GDS with the hold ECO on sign-off's parasitics, the sign-off command, the own clock
report, the own checks and the power report, in 30 minutes 17 seconds:

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 118 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    clock_report: PASS
    gray_report: PASS: every Gray pointer bus within 640.0 ps and a spread of 200.0 ps
    vt_share: PASS: SLVT share 4.9%, limit 25%
    xcheck: PASS                 (RTL)
    xcheck: PASS                 (final netlist)
    scan_shift: PASS             (16 chains)
    all checks passed            (floorplan and scan check)
    check_grt: PASS: no gcell edge over capacity
    744 instances named hold* in the final DEF, limit 1000.
    make signoff rc=0

Inside ``make signoff`` the hold ECO runs the sign-off command's slack check twice on the routed layout. The
first read -6.9 ps of hold and so printed SIGNOFF FAIL for that one check: it is the ECO's input, which names
the endpoints it repairs. The second, after the functional pass, read +7.8 ps.

The goals: power 75.136 mW (at most 77.0), cell area 9,509.6 um2 (at most 9,600), setup +42.9 ps (at least
+20), hold +7.8 ps (at least +3), and the bench's throughput and latency (36, 36 and 21 cycles) and the die
area. The record check found every figure of runs/signoff.csv again, so the layout is the one that
runs/power-02.rst describes, with the figures of its table "Release 1.2 against release 1.1".

The sign-off command's notes on this run, in full where they qualify a result:

- rtl: not a full proof; 185 of 50,688 compare points rest on 20,000 random cycles, such as
  u_rx_dll.crc_q[1] and u_rx_dll.dllp_syndrome_q[11]. equiv and rtl compare with scan_en at 0, and not the 16 scan outputs.
- crossings: mode scan only shifts, and was not searched; core_rst_n is listed with a reason and not
  verified; Gray coding, pulse widths and the data's stability are left to the bench and the own Gray report.
- drc: the deck ran on 58 of the die's 288 windows; 40,128 markers lie in 16 rules that stock blocks break
  too, and are not judged.
- lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins; the SRAM is a
  black box taken as its LEF pins.
- power and ir: the SRAM's power is its Liberty and the fixed 5 mW each, so power and IR drop are estimates;
  activity comes from a run without cell delays, so glitch power is left out.
- mutants: 26 of 30 caught in the draw over all modules and 19 of 20 in control logic (bars 85% and 70%).
  The survivors are 9, 10, 21 and 93 of release 1.1's runs, whose study is in runs/eco1.rst, and 25, which
  is new in this draw: ``rtl/rx_frame.sv:551``, bit 26 of DLLP slot 3 stuck at 0. Bit 26 of the slot is
  bit 2 of the DLLP's type (rx_dll takes the type from bits 31 to 24), which is 0 in every type that the
  design decodes, so only a DLLP with that bit set, written as the first of a pair into slot 3, can tell the
  mutant from the design, and no run of the locked bench did. This is a gap of the bench; the bench is
  locked for this release, and the survivor stays listed.

``signoff run --release``
-------------------------

At commit 37580eb, into build/signoff/release, in 17 minutes 58 seconds (beside the first ``make handoff``):

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 248 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release rc=0

The faults check planted the two release-only faults as well, and each of the eight failed its check as it
should. The run gave the figures of ``make signoff`` and listed the same five mutant survivors. Nothing
stands in signoff/pending.

``make handoff``
----------------

The hand-off at 780c6ea and the first one at 37580eb failed, each in its flat read-back:

- At 780c6ea, in 2 minutes 50 seconds, at the parasitics: 469 drivers of 45,328 nets had no parasitics, over
  the read-back's bound of 1%. They are the adders' unused carry outputs and the unread inputs (hwdata[16]
  to hwdata[31], htrans[0], tl_tx_dwen[0]), whose nets have no load and no wire. The read-back now fails only on a bare driver whose net has a
  load (commit 37580eb). Given a copy of the SS extraction without core_rst_n's network, it failed:
  ``1 of 470 bare drivers in .../missing_net.spef have loads, such as core_rst_n``.
- At 37580eb, in 6 minutes 41 seconds, in scan mode at SS and TT: ``no max path from tl_tx_data[0]``. The
  scan SDC holds scan_en at 1, and OpenSTA passes no rising edge through an ICG cell whose test enable is
  held at 1, so in that session 13,299 of the 16,674 register clock pins have no rising arrival, among them
  every register that tl_tx_data[0] reaches, such as u_fc_credit.g_fifo[0].fifo_need_q[4]. The
  sign-off command times those registers, and the router's timer gave each of them its edge when read with
  the same SDC. The read-back now checks in each mode that every register clock pin gets a rising edge or,
  in scan mode, sits behind a clock gate, and writes the port times only in func mode, the only mode that
  the block read-back compares (commit 2ee193f). Given the scan SDC as func mode, it failed:
  ``13299 register clock pins get no rising clock edge in func mode, such as u_csr.access_addr[0]$_DFF_P_/CLK``.

The second ``make handoff``, at 2ee193f, passed in 6 minutes 35 seconds:

::

    compare_lef: PASS: outline, pins, directions and pin shapes identical
    compare_liberty: PASS: the same arcs; differences listed       (SS: 1,632 of 1,864 arcs over 2 ps)
    compare_liberty: PASS: the same arcs; differences listed       (TT: 1,528)
    compare_liberty: PASS: the same arcs; differences listed       (FF: 1,445)
    ppm_runs: 6 passed, 0 failed
    make handoff rc=0

The abstract is release 1.1's: outline 318.6 x 82.89 um and all 488 pins with their 532 shapes, layers and
order. The timing models have release 1.1's arcs; the arcs that moved by more than 2 ps are listed in the
integration notes, section "Liberty arcs against release 1.1", made by ``make liberty-changes`` from this
hand-off; given a comparison with one line cut, that script failed (``unparsed line``). Each model was
read back in a wrapper against flat timing of the routed netlist, and every compared time lies within
1.4 ps of it (tl_tx_data[0]'s setup, 1.4 ps early at SS).

The views, as the manifest gives them:

==================================  ============  =====================================================
View                                Bytes         Read back
==================================  ============  =====================================================
gds/silistra_dll.gds                70,374,758    KLayout: top cell silistra_dll, 318.600 x 82.890 um,
                                                  278 cells, 18,318,224 shapes flat; the SRAM cell is
                                                  empty, as the kit has no layout for it
lef/silistra_dll.lef                77,263        OpenROAD, with the Liberty models, in a wrapper; outline
                                                  and 488 pins identical to release 1.1's
lib/silistra_dll_{SS,TT,FF}.lib     1,249,097,    as above, against flat timing
                                    1,224,409,
                                    1,249,246
netlist/silistra_dll.v              6,358,536     OpenROAD, with SPEF and SDC, per mode and corner
                                                  (44,121 cells, 45,328 nets)
netlist/silistra_dll_lvs.v          12,665,631    OpenROAD: 120,272 cells, 76,151 taps, fillers or
                                                  decaps, each on VDD and VSS
spef/silistra_dll_{SS,TT,FF}.spef   78,815,197    OpenROAD, with the netlist; one extraction, since the
                                    each          kit has one set of rules
sdc/silistra_dll_{func,scan}_*.sdc  358,076 to    OpenROAD, with the netlist and SPEF
                                    377,694
timing/gray_buses_{SS,FF}.txt                     every bus passes at both corners
timing/port_arcs.txt                4,662         the model against flat timing
ppm/                                              6 runs passed, RTL and netlist
==================================  ============  =====================================================

Gray buses from sign-off's extraction, worst bit and spread, in ps (limits 640 and 200):

=======================  ============  ============
Bus                      SS            FF
=======================  ============  ============
u_lane_rx0.drop_gray_q   117.6, 0.8    54.4, 0.7
u_lane_rx0.write_gray_q  131.2, 30.7   61.1, 9.2
u_lane_rx0.read_gray_q   130.6, 7.7    66.3, 9.5
u_lane_rx1.drop_gray_q   129.5, 19.2   59.6, 8.8
u_lane_rx1.write_gray_q  132.6, 4.7    62.8, 3.6
u_lane_rx1.read_gray_q   134.9, 12.0   64.7, 8.0
=======================  ============  ============

The ppm runs ran the locked bench on the RTL and on the shipped netlist, and both gave release 1.1's counts
(net edges are the bench's recovered-clock edges less core edges over the run; drops and repeats are the
block's counters):

===========  ===========  ==============  ==============
Run          Net edges    Lane 0 drops /  Lane 1 drops /
             per lane     repeats         repeats
===========  ===========  ==============  ==============
ppm_plus     +24          24 / 0          23 / 0
ppm_minus    -25          0 / 24          0 / 24
skew_beyond  +23          23 / 0          23 / 0
===========  ===========  ==============  ==============

What stays open is in the README's status.
