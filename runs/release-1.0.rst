Release 1.0
===========

Release 1.0 is commit 38602b3: the RTL of 4f7b975, the flow of 2c2103e, the route-03 records, and a fault
row made stronger after the first release run. We cloned the project afresh, linked an empty build folder,
and ran the three steps of the release with an empty HOME, one after the other, on the Makefile's eight
threads. ``make signoff`` ran at commit e817555. The first release run then failed one fault row, which was
corrected in 38602b3, a change of the sign-off configuration's fault row and of documents only, so the
build stood; ``make handoff`` and the release run were repeated on 38602b3 in the same clone.

``make signoff``
----------------

Synthesis, the whole layout with its ECO stage, the whole sign-off command and the project's own checks,
in 20 minutes 48 seconds. The sign-off run gave the recorded run's figures exactly, so its record check
passed:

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
    make signoff rc=0

``make handoff``
----------------

The views were built from that layout and sign-off run and read back in 6 minutes 32 seconds at e817555, the
ppm runs included, and again at 38602b3 in 5 minutes 37 seconds. The second manifest names 38602b3 and gives
every view the same SHA-256 as the first, but for the SPEF files, which the first release run had extracted
anew in between; the Gray-bus reports and the model comparison read from them came out identical.

==================================  ============  =====================================================
View                                Bytes         Read back
==================================  ============  =====================================================
gds/silistra_dll.gds                81,607,342    KLayout: top cell silistra_dll, 318.600 x 82.890 um,
                                                  284 cells, 46 layers, 18,878,141 shapes flat; the
                                                  SRAM cell is empty, as the kit has no layout for it
lef/silistra_dll.lef                77,263        OpenROAD, with the Liberty models, in a wrapper
lib/silistra_dll_SS.lib             1,199,903     as above, against flat timing (below)
lib/silistra_dll_TT.lib             1,207,301     as above
lib/silistra_dll_FF.lib             1,218,462     as above
netlist/silistra_dll.v              6,821,856     OpenROAD, with SPEF and SDC, per mode and corner
netlist/silistra_dll_lvs.v          13,321,729    OpenROAD: 125,219 cells, 77,423 taps, fillers or
                                                  decaps, each on VDD and VSS
spef/silistra_dll_{SS,TT,FF}.spef   98,216,392    OpenROAD, with the netlist; the three are the same
                                    each          file, since the kit has one set of extraction rules
sdc/silistra_dll_{func,scan}_*.sdc  358,102 to    OpenROAD, with the netlist and SPEF
                                    381,936
timing/gray_buses_{SS,FF}.txt       3,974, 3,990  every bus passes at both corners
timing/port_arcs.txt                4,662         the model against flat timing
ppm/                                              6 runs passed, RTL and netlist
==================================  ============  =====================================================

Gray pointer buses, worst bit and spread, in ps (limits 640 and 200):

=======================  ============  ============
Bus                      SS            FF
=======================  ============  ============
u_lane_rx0.write_gray_q  130.9, 19.7   61.2, 3.8
u_lane_rx0.read_gray_q   142.5, 34.1   71.8, 17.0
u_lane_rx1.write_gray_q  128.3, 21.9   60.4, 6.4
u_lane_rx1.read_gray_q   144.7, 35.7   73.4, 15.6
=======================  ============  ============

These figures come from sign-off's extraction, which the hand-off ships, while the own check of the recorded
run read the flow's own SPEF (145.4 ps and 35.4 ps at most). The Liberty models in a wrapper, with the SDC's
derates applied as the top will apply its own, differ from flat timing of the routed netlist at the compared
ports by at most 0.7 ps, except the setup time of tl_tx_data[0], which the model gives 7.4 ps earlier than
flat timing at SS, 5.1 ps at TT and 4.1 ps at FF, on the safe side (timing/port_arcs.txt).

The ppm runs, on the RTL and on the shipped netlist, gave the figures of runs/ppm-02.rst: 80,888 cycles
each, every TLP and router frame delivered once and in order, each lane dropping 23 skip words at +300 ppm
and repeating 25 at -300 ppm by the bench's count, at 19.2 ns of skew, and at 20.0 ns in skew_beyond.

``signoff run --release``
-------------------------

The first release run, on e817555, took 24 minutes 44 seconds and failed one item:

::

    FAIL  faults       6 of 7 items passed
            fail gray_bit_detour: the command exited with 0 and did not print 'u_lane_rx1.write_gray_q: spread'
    SIGNOFF FAIL silistra_dll (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The fault stretches the net into one Gray synchronizer's first stage to 30 fF. Since the ECO sized the
pointer's drivers up, that bus stays within its 200 ps spread with such a net, so the Gray report rightly
passed and the row was no fault. At 60 fF the report fails the bus (spread 475.2 ps on this layout), and
38602b3 sets that. The second release run, on 38602b3, took 20 minutes 24 seconds:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       28 of 28 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both fault rows that run only at a release, the Gray-bus detour and the clock tree of RVT buffers, failed
their checks as they should. Nothing stands in signoff/pending, and the run shows nothing failing.
