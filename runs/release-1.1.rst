Release 1.1
===========

Release 1.1 is release 1.0's layout with ECO 1, the four skip-word counters (runs/eco1.rst), and it is
commit cfc5059. We cloned the project afresh, linked an empty build folder, and ran the three steps of the
release with an empty HOME, one after the other, on the Makefile's eight threads. ``make signoff`` and a
first ``make handoff`` ran at commit ddb0f18. The release commit adds only two sentences to the
specification and the ECO record's study of the mutation survivors, so the build stood. The clone was
brought to it, and the release runs of both configurations and a second ``make handoff`` ran there.

``make signoff``
----------------

Synthesis and the whole layout of release 1.0, the sign-off command and the own checks on it, then the ECO
on that layout and sign-off's extraction of it (patched sources, synthesis, the ECO script, the router's
final report and GDS merge), the ECO netlist's equivalence proof, the sign-off command on the ECO
configuration and the own checks on the ECO layout, in 43 minutes 12 seconds. The equivalence proof found
the ECO's routed netlist equal to the patched RTL. Both sign-off runs gave the
recorded runs' figures exactly, so both record checks passed:

::

    PASS  goals        4 of 4 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    clock_report: PASS
    gray_report: PASS: every Gray pointer bus within 640.0 ps and a spread of 200.0 ps
    vt_share: PASS: SLVT share 4.8%, limit 25%
    xcheck: PASS
    scan_shift: PASS
    ...
    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS silistra_dll-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    clock_report: PASS
    gray_report: PASS: every Gray pointer bus within 640.0 ps and a spread of 200.0 ps
    vt_share: PASS: SLVT share 5.0%, limit 25%
    xcheck: PASS
    scan_shift: PASS
    make signoff rc=0

The frozen check held ports, pins, pin order, outline, placement and clock tree to release 1.0's with only
the listed exceptions (225 removed cells, 94 added sinks). The ECO's goals: 1,178 cells added (at most
1,200), 225 removed (225), none moved or resized (0), 2,420 nets rerouted (2,500). The floorplan check on the
routed ECO layout finds the east lane end at 54.9% of placed density and lane 1's fence at 54.4%, the closest
of any region to the 55% limit, against 54.2% and 52.3% on release 1.0's routed layout. The other regions
moved by at most 1.3 points.

Figures of the two sign-off runs and the own checks in that ``make signoff`` (ps, SS unless named):

===================================  ============================  ============================
Figure                               Release 1.0                   Release 1.1 (ECO 1)
===================================  ============================  ============================
Setup func SS / TT / FF              +29.7 / +156.0 / +215.4       +29.7 / +156.2 / +215.5
Setup scan SS / TT / FF              +163.7 / +323.5 / +410.3      +161.7 / +320.9 / +408.4
Hold FF / SS / TT, both modes        +4.0 / +13.0 / +8.9           +4.0 / +12.7 / +8.5
core_clk insertion, skew, lane ends  209.7 to 296.2, 53.8, 254.7   210.3 to 301.5, 57.9, 254.8
rx_clk0 insertion, skew              110.7 to 144.3, 10.8          110.7 to 148.2, 14.8
rx_clk1 insertion, skew              114.1 to 162.5, 24.5          114.1 to 162.6, 24.6
hclk insertion, skew                 54.0 to 65.7, 1.4             54.0 to 65.8, 1.4
Gray pointers, worst and spread      145.4, 35.4                   146.2, 35.5
Drop-count buses, worst and spread   none                          218.3, 39.7 (lane 0)
Static IR drop VDD, VSS (estimate)   2.22%, 1.97%                  2.22%, 1.97%
Power, workload, TT (estimate)       79.5 mW                       79.8 mW
Utilization routed, SLVT share       56.7%, 4.8%                   57.0%, 5.0%
Synthesized cells, placed instances  40,010, 47,790                40,753, 48,743
Coverage lines, branches             99.3%, 98.8%                  99.4%, 98.9%
Mutants caught, all and control      27 of 30, 19 of 20            27 of 30, 19 of 20
===================================  ============================  ============================

The clock figures are the own clock report's over every sink, at the slow corner. The scan chains of the ECO
layout hold 1,175 or 1,176 flops on core_clk and 621 on each recovered clock, and all 16 shift.

``make handoff``
----------------

The first ``make handoff``, at ddb0f18 after ``make signoff``, built and read back the views of both layouts
in 13 minutes 10 seconds, the ppm runs of both included, and compared the ECO's abstract with release 1.0's:

::

    compare_lef: PASS: outline, pins, directions and pin shapes identical
    ppm_runs: 6 passed, 0 failed
    make handoff rc=0

The ECO's views in build/handoff-eco1, as the first manifest gives them:

==================================  ============  =====================================================
View                                Bytes         Read back
==================================  ============  =====================================================
gds/silistra_dll.gds                83,396,600    KLayout: top cell silistra_dll, 318.600 x 82.890 um,
                                                  293 cells, 18,977,129 shapes flat; the SRAM cell is
                                                  empty, as the kit has no layout for it
lef/silistra_dll.lef                77,263        OpenROAD, with the Liberty models, in a wrapper; outline
                                                  and 488 pins identical to release 1.0's
lib/silistra_dll_SS.lib             1,199,592     as above, against flat timing
lib/silistra_dll_TT.lib             1,206,644     as above
lib/silistra_dll_FF.lib             1,218,894     as above
netlist/silistra_dll.v              6,947,929     OpenROAD, with SPEF and SDC, per mode and corner
                                                  (48,749 cells, 49,938 nets)
netlist/silistra_dll_lvs.v          13,450,926    OpenROAD: 125,779 cells, 77,030 taps, fillers or
                                                  decaps, each on VDD and VSS
spef/silistra_dll_{SS,TT,FF}.spef   101,241,052   OpenROAD, with the netlist; one extraction, since the
                                    each          kit has one set of rules
sdc/silistra_dll_{func,scan}_*.sdc  360,492 to    OpenROAD, with the netlist and SPEF; the func SDC has
                                    384,546       the drop-count bounds
timing/gray_buses_{SS,FF}.txt                     every bus passes at both corners
timing/port_arcs.txt                4,662         the model against flat timing
ppm/                                              6 runs passed, RTL and netlist
==================================  ============  =====================================================

Each corner's Liberty model is written in a session of its own. The FF model's clock-to-output times are the
fast corner's (``tl_rx_valid`` latest 284.0 ps at FF against 537.6 ps at SS), and every compared arc is within
0.7 ps of flat timing but the setup time of ``tl_tx_data[0]``, which the model gives 7.4, 5.1 and 4.1 ps
early at SS, TT and FF, as in release 1.0.

Gray buses of the ECO layout from sign-off's extraction, worst bit and spread, in ps (limits 640 and 200):

=======================  ============  ============
Bus                      SS            FF
=======================  ============  ============
u_lane_rx0.drop_gray_q   209.0, 36.4   93.9, 16.0
u_lane_rx0.write_gray_q  131.0, 19.7   61.3, 3.8
u_lane_rx0.read_gray_q   142.5, 34.1   71.8, 17.0
u_lane_rx1.drop_gray_q   135.7, 4.6    62.1, 2.0
u_lane_rx1.write_gray_q  128.3, 21.7   60.4, 6.3
u_lane_rx1.read_gray_q   146.0, 36.3   73.7, 15.7
=======================  ============  ============

The ppm runs ran the patched bench on the patched RTL and on the shipped ECO netlist, and both gave the same
counts (net edges are the bench's recovered-clock edges less core edges over the run):

===========  ===========  ==============  ==============
Run          Net edges    Lane 0 drops /  Lane 1 drops /
             per lane     repeats         repeats
===========  ===========  ==============  ==============
ppm_plus     +24          24 / 0          23 / 0
ppm_minus    -25          0 / 24          0 / 24
skew_beyond  +23          23 / 0          23 / 0
===========  ===========  ==============  ==============

The second ``make handoff``, at cfc5059 after the release runs, built and read back both sets of views again in
14 minutes 21 seconds (compare_lef: PASS, 6 ppm runs passed in each). Its manifests name cfc5059 and give
every view the SHA-256 of the first, except the ppm summaries, which name the commit, and release 1.0's three
SPEF files, which its release run had extracted anew. Those have the same size and a new date line, and the
rest of them was not compared. The ECO's SPEF files are unchanged.

``signoff run --release``
-------------------------

Both release runs ran at cfc5059 in the same clone, one after the other. Release 1.0's took 18 minutes 25
seconds and ECO 1's 15 minutes 9 seconds:

::

    PASS  goals        4 of 4 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    release silistra_dll rc=0

    PASS  frozen       7 of 7 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS silistra_dll-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    release silistra_dll_eco1 rc=0

Release 1.0's run includes its two release-only fault rows (the Gray-bus detour and the clock tree of RVT
buffers), and both failed their checks as they should. ECO 1's fault row, the fill-low register tied to 0,
failed the bench. Nothing stands in signoff/pending, and neither run shows anything failing. Both runs gave
the figures of the ``make signoff`` runs above.

The ECO run's bench check noted that the twelve bench runs took 45 s together, over the 40 s that keeps
gate simulation and mutants quick. They took 36.2 s in the ``make signoff`` run and 46.3 s in a run of the
bench check alone on four cores of a loaded machine. The cause of the spread was not looked into, and the
bench has no margin left under that bound.

What stays open is in the README and in the ECO record: the ECO's incremental global route ends with 2 gcell
edges over the routing reserve (free tracks, detailed routing clean), the east lane end stands at 54.9% of
its 55% density limit, four mutants survive that show no specified behaviour at the ports, and the ID
register does not tell the releases apart.
