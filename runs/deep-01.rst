Deep 01: the deep-buffer derivative's first pass
================================================

The derivative is built from the same sources and flow scripts as release 1.4, with ``make deep-layout``
(``LAYOUT=deep``): design_deep.json sets the define that selects twelve SRAMs, the constraints are read at
the standard grade, and flow/config_deep.mk gives the outline. The layout was built twice. The first build
(at 584350c, signed off at dec5f52) ran on RTL whose replay buffer could overfill, and its sign-off run failed
in the bench. The second build, on the RTL with the replay buffer's guard (e6d73e9), is the first full pass:
``make deep-layout`` and ``signoff run signoff/silistra_dll_deep.toml --record`` at 995d9fb gave SIGNOFF
PASS, and its figures are in runs/signoff.csv (97f4157). The own checks and the power report ran on the
same layout.

Synthesis at the standard grade gave 42,895 cells, 19,826 of them registers (42,623 before the guard).
``make deep-layout`` took 8 min 40 s on eight threads, to GDS with the hold ECO.

Outline and floorplan
---------------------

The cells take 9,871 um2 with every plain flop counted as SDFHx1, and the twelve macros 8,427 um2. At 52% and
4:1 that is a core of 375.84 x 93.96 um (348 rows, 51.8%), in a die of 380.16 x 98.28 um (37,362 um2), with
release 1.4's 2.16 um margin. The first build's netlist gave 9,847 um2 and the same outline. The replay pairs
don't fit between the centre and lane 1's end, so the floorplan script runs the row east from lane 0's end,
receive pairs first, with one 10 um channel between two pairs. The row's last macro ends 40.2 um short of
lane 1's end, and its last channel 30.2 um short. The split between the receive and transmit pairs sits
71.1 um west of the die centre, and the deskew fence stays at the centre of the 50 um logic band.

.. image:: ../doc/images/placement-deep01.png

tx_dll has no fence. In the first build the placer put its control registers at x = 170 to
299 um (centre 254 um), just east of the deskew fence, whose east edge lies at the middle of the replay
pairs (211 um), and its 4,608 index flops over lane 1's end. The read from the farthest bank, bank 0, met
with +109 ps after the tree on the platform's clock-wire estimate. A fence over the middle would have to
share the band with the deskew fence and could not hold the index.

Placement and tree
------------------

``make deep-speed-profile``, SS, standard grade, classes with an end below zero after placement
(build/deep/speed/place_standard.txt), second build:

::

    class                        ends     worst     <0   <-25   <-50       TNS  worst path
    core_clk u_csr                164     -60.6     12      4      1    -246.5  u_csr.g_count[9].error_count_q[0]$_DFF_P_/QN -> u_csr.g_count[9].error_count_q[14]$_DFF_P_/D
    core_clk u_tx_dll             490     -82.9      2      2      2    -142.2  u_tx_dll.tag3_bank_q[0]$_DFF_P_/QN -> u_tx_dll.extra_carry_q$_DFFE_PP_/D
    core_clk u_tx_frame           359     -12.3      1      0      0     -12.3  u_tx_frame.tlp_left_q[7]$_DFF_P_/QN -> u_tx_frame.frame_left_q[6]$_DFFE_PP_/D
    other ports                    17     -33.1      3      1      0     -49.5  u_lane_rx1.g_entry[5].word_q[30]$_DFF_P_/QN -> scan_out[14]

The first build read -43.1 ps in u_csr and -11.0 ps at scan_out[14], and met everywhere else. Two paths fall
outside the 5% (40 ps) that placement aims at:

- u_tx_dll: the replay read's bank select (``tag3_bank_q``) into the carry of the replayed word, which
  synthesis estimated at +24 ps with a weak driver on 28 loads. The guard for an exactly full buffer moved
  the placement of tx_dll's control logic, and this driver was not yet sized.
- u_csr: a saturating error counter's carry through x1 cells, which synthesis at 800 ps left unsized.
  Release 1.4 showed the same path at -66.3 ps at the fast grade.

Both are sizing, not logic depth: after the tree's timing repair they read +42.6 ps (u_tx_dll) and +134.3 ps
(u_csr) on estimated wires (cts_standard.txt), and +92.7 and +139.1 ps routed with sign-off's extraction
(route_standard.txt). The scan output is lane 1's last chain flop, 370 um from its pin on the west edge,
before the flow buffers it. So no RTL changed for timing. After the tree the only class below zero was the
tx outputs, at -6.5 ps on estimated wires, which read +62.1 ps routed.

The clock report on the routed layout (``make deep-clock-report``, func, SS):

::

    mode  corner   clock      sinks  ins. min  ins. max    skew  lane  lane max  verdict
    func  slow     core_clk   18492     233.5     320.5    48.4    72     294.3  pass
    func  slow     rx_clk0      635     110.4     142.5     7.0    36     141.4  pass
    func  slow     rx_clk1      635     136.0     178.7    18.7    36     178.7  pass
    func  slow     hclk          76      54.6      67.8     2.8     0         -  pass

core_clk reaches 294.3 ps at the lane ends against 300 ps, 320.5 ps at any sink against 330 ps, and 48.4 ps
of skew over every sink, the twelve SRAM clock pins included, against 80 ps. The first build had 274.9,
300.5 and 37.7 ps. The recovered-clock trees stay in their lane ends.

Routing
-------

Global routing leaves four M6 edges over their derated capacity, each by one track, at the pin edges of
SRAMs in the row (tightest at x = 172 um, 97% of what detailed routing can fill). The first build left one.
M6 is the only horizontal signal layer above the macros' obstructions, and the bank read multiplexer crosses
the row on it. In the first build, shared channels of 12 um moved the edge to another SRAM without removing
it, so the row keeps 10 um channels. Detailed routing ended with no violation, and sign-off's routing and
drc checks pass. The hold ECO added 300 buffers in functional mode and 2 in shift mode (297 and 1 in the
first build).

.. image:: ../doc/images/congestion-deep01.png

Sign-off
--------

``signoff run signoff/silistra_dll_deep.toml --record`` on the second build took 24 min beside other jobs:

::

    SIGNOFF PASS silistra_dll_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  =============================  =============================
Figure                                      Second build (first pass)      First build
==========================================  =============================  =============================
verdict                                     SIGNOFF PASS                   SIGNOFF FAIL (bench)
setup, func SS / TT / FF                    +62.1 / +158.6 / +212.0 ps     +66.0 / +164.4 / +220.2 ps
setup, scan SS / TT / FF                    +198.2 / +349.4 / +428.6 ps    +185.9 / +341.8 / +424.7 ps
hold, FF / SS / TT (both modes)             +5.6 / +17.2 / +11.4 ps        +5.7 / +18.3 / +11.5 ps
power on the workload, TT (estimate)        130.76 mW                      130.35 mW
static IR drop, 5 mW a SRAM (estimate)      1.44% (10.1 mV)                1.83% (12.8 mV)
cell area                                   11,448 um2                     11,434 um2
sign-off clock skew, port skew              44.1 ps, 25.9 ps               34.1 ps, 17.0 ps
hold buffers                                1,061                          1,059
SLVT share                                  5.9%                           5.8%
coverage, lines and branches                99.36%, 98.67%                 not run
mutants caught, all and control             27 of 30, 19 of 20             not run
bench list, simulation time                 41.0 s, beside other jobs      33.4 s (one run failed)
==========================================  =============================  =============================

The worst path of each clock, as sign-off reported it, is in runs/deep-01/ (scripts/path_excerpts.py):

========  ===========================================================  ==============  ===========
Clock     Worst setup path, func SS                                    Setup, SS       Hold, FF
========  ===========================================================  ==============  ===========
core_clk  u_tx_stripe.lane0_q[30] -> tx0_data[30]                      +62.1 ps        +5.6 ps
rx_clk0   u_lane_rx0.reset_history_q[4] -> u_lane_rx0.g_entry[10]      +239.8 ps       +6.5 ps
rx_clk1   u_lane_rx1.g_entry[3].word_q[27] -> scan_out[14]             +200.9 ps       +6.0 ps
hclk      haddr[0] -> u_ahb_slave.req_toggle                           +723.3 ps       +7.8 ps
========  ===========================================================  ==============  ===========

core_clk's worst hold path is a replay SRAM's write enable (bank 0), and hclk's is hwdata[0].

Goals passed 11 of 11: the four 1.6 us figures (36, 36.07, 11.53 and 30.72 Gb/s), the throughput and
acknowledge figures, setup +62.1 ps against +20, hold +5.6 ps against +3, 130.76 mW against 133 and
11,448 um2 against 11,780. The power goal and the area goal were set from the first build's figures. The four
surviving mutants are release 1.4's four (numbered 10, 11, 21 and 93 in the derivative's draw). The grid is
release 1.4's, and the drop follows the current per area, as the plan derives.

Own checks
----------

On the second build: clock report, Gray report (worst 137.7 ps, spread 32.5 ps), SLVT share 5.9%, xcheck on
the RTL and on the final netlist, the scan shift through all 16 chains (13 core chains of 1,416 or 1,417
flops, lanes 621, hclk 64) and the floorplan check (every region 42.0 to 53.1%) passed. The power report
passed at the derivative's limit of 1,300 hold buffers (``scripts/hold_groups.py``: 488 at the twelve SRAMs'
inputs, 226 on scan links, 114 at lane inputs, 82 at north inputs, 151 others; release 1.4 has 284, 101, 144,
76 and 114 of its 719). Against release 1.4's limit of 1,000 it failed, and the limit was raised with that
reason (the plan's section "Deep-buffer derivative", "Goals"). The global-route check failed on the four M6
edges, which stay on the pending list.

Release 1.4 beside the derivative
---------------------------------

``DEEP_BUFFERS`` at its default elaborates release 1.4's logic, and the replay buffer's guard is off there,
so release 1.4's layout rebuilds unchanged:

- Synthesis of the default configuration gave build/synth/silistra_dll.v with MD5
  1683bdc7c6ac68b919f793736babc98f, release 1.4's, at 48c92f8 and again at e6d73e9.
- The equivalence checker proved that netlist equal to release 1.4's synthesized netlist, netlist against
  netlist with registers paired by name (EQUIVALENT, exit 0). The same job on a copy with one gate changed
  gave NOT-EQUIVALENT, exit 1. The job was written by hand in a build folder and is not a make target; the
  checksums above are the check that make repeats.
- ``make signoff`` on a fresh clone of f6b8363 (section "Fresh-clone make signoff") rebuilt release 1.4's
  layout with build/synth/silistra_dll.v MD5 1683bdc7c6ac68b919f793736babc98f, 6_final.v
  2d64f16138138644a8957ee6395699ad and 6_final.def e7d198397040bcced96b1d6e0bd267c2, release 1.4's, as an
  earlier clone of 97f4157 had before that machine shut down. The flow scripts' change (the SRAM row by
  query) had been checked the same way before, at dec5f52.
- Release 1.4's bench lists gave release 1.4's logs line for line at 0.8 ns and 0.72727 ns
  (runs/bench-deep.rst).

Fresh-clone make signoff
------------------------

``make signoff`` on a fresh clone of f6b8363 (the derivative's sources and flow as at 97f4157; the commits
between changed documents and the picture target), with only PATH and an empty HOME, on eight threads and
with no other job on the machine, took 74 min 11 s (4,451 s) and ended with rc 2. Its verdict lines:

::

    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silistra_dll_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS silistra_dll_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_grt: FAIL: 4 gcell edges over capacity

The rc of 2 is the derivative's global-route check, the pending item above; every other own check, the
clock reports and the power reports of all three passed. The hold ECO's slack check (``--only slack``)
prints SIGNOFF FAIL lines as it finds hold misses before the repair, once for each layout; those are
inputs to the ECO, not verdicts. The three sign-off runs gave the working builds' figures to the last
digit: standard setup +101.0 ps and hold +5.6 ps, fast setup +28.3 ps, derivative setup +62.1 / +158.6 /
+212.0 ps, hold +5.6 / +17.2 / +11.4 ps, 130.76 mW, IR 1.44% and 11,448 um2. The derivative's layout is the
working build's: synthesized netlist MD5 4d8dba2482da5b9e657e766a17f603e1, 6_final.v
e89eb4aeba43394f8494980078134be8 and 6_final.def 4d8b9cb077521d523a1287d4642757f8. The bench lists took
23.9 s (standard), 25.3 s (fast) and 30.6 s (derivative) of simulation with no other job running.

What failed or went unchecked
-----------------------------

- The first build's sign-off failed in the bench (the replay buffer's exactly-full fault, runs/bench-deep.rst),
  and so in coverage, mutants and gatesim, with goals lacking the bench's figures and no record row.
- Global routing overflows four M6 edges by one track. Detailed routing is clean.
- The bench list took 41.0 s in the --record sign-off run, over the 40 s guideline, while other jobs ran;
  alone, in the fresh clone's run, it took 30.6 s.
- The derivative's ppm runs, hand-off views and fast-grade timing were not run. It is sold at the standard
  grade only.
- The placed u_tx_dll and u_csr paths missed the 5% aim before the tree. Repair met them, so no RTL changed.
