Deep 01: the deep-buffer derivative's first layout
==================================================

The derivative is built from the same sources and flow scripts as release 1.4, with ``make deep-layout``
(``LAYOUT=deep``): design_deep.json sets the define that selects twelve SRAMs, the constraints are read at
the standard grade, and flow/config_deep.mk gives the outline. The layout was made at commit 32a619a and
signed off at 973e665, whose flow scripts are the same. Synthesis gave 42,623 cells, 19,826 of them
registers. ``make deep-layout`` took 7 min 54 s on eight threads, to GDS with the hold ECO, and two runs gave
the same final DEF and netlist.

Outline and floorplan
---------------------

The cells take 9,847 um2 with every plain flop counted as SDFHx1, and the twelve macros 8,427 um2. At 52%
and 4:1 that is a core of 375.84 x 93.96 um (348 rows), in a die of 380.16 x 98.28 um (37,362 um2), with
release 1.4's 2.16 um margin. The replay pairs don't fit between the centre and lane 1's end, so the
floorplan script runs the row east from lane 0's end, receive pairs first, with one 10 um channel between
two pairs. The row and its last channel end 30.2 um short of lane 1's end, and the receive and transmit
split sits 71 um west of the die centre. The deskew fence stays at the centre of the 50 um logic band.

We left tx_dll without a fence. The placer put its control registers at x = 170 to 299 um (centre 254 um)
just east of the deskew fence, whose east edge lies at the middle of the replay pairs (211 um), and its 4,608
index flops over lane 1's end. The read from the farthest bank, bank 0, met with +109 ps after the tree, on
the platform's clock-wire estimate. A fence over the middle would have to share the band with the deskew
fence and could not hold the index.

Placement and tree
------------------

``make deep-speed-profile``, SS, standard grade, every class with an end below zero after placement
(build/deep/speed/place_standard.txt):

::

    class                        ends     worst     <0   <-25   <-50       TNS  worst path
    core_clk u_csr                162     -43.1      9      1      0    -114.1  u_csr.g_count[3].error_count_q[0]$_DFF_P_/QN -> u_csr.g_count[3].u_gate.u_icg/ENA
    other ports                    14     -11.0      2      0      0     -12.0  u_lane_rx1.g_entry[4].word_q[1]$_DFF_P_/QN -> scan_out[14]

The csr path is the saturating counter's gate enable through 15 gates of x1 cells, which synthesis at
800 ps left unsized; release 1.4 showed the same path at -66.3 ps at the fast grade. The scan output is lane
1's last chain flop, 370 um from its pin on the west edge, before the flow buffers it. Both met after the
tree (csr +164.6 ps, rx_clk1 +183.3 ps), where the worst class was the tx outputs at +9.3 ps on estimated
wires. No setting was changed.

The clock report on the routed layout (``make deep-clock-report``, func, SS):

::

    mode  corner   clock      sinks  ins. min  ins. max    skew  lane  lane max  verdict
    func  slow     core_clk   18492     225.8     300.5    37.7    72     274.9  pass

That is 274.9 ps at the lane ends against 300 ps and 300.5 ps at any sink against 330 ps. The tx registers
sit 5.7 to 15.5 ps ahead of the 270.2 ps mean.

Routing and sign-off
--------------------

Global routing left one M6 edge over its derated capacity (7 tracks of 6) at the pin edge of an unmirrored
replay SRAM. M6 is the only horizontal signal layer above the macros' obstructions, and the bank read
multiplexer crosses the row on it. Shared channels of 12 um moved the edge to another SRAM and did not
remove it, so the row keeps 10 um channels. Detailed routing ended with no violation. The hold ECO added
297 buffers in functional mode and one in shift mode. ``make deep-signoff-release`` took 20 min 50 s.

==========================================  ===================
Figure                                      Derivative
==========================================  ===================
setup, func SS / TT / FF                    +66.0 / +164.4 / +220.2 ps
hold, FF / SS / TT                          +5.7 / +18.3 / +11.5 ps
power on the workload, TT (estimate)        130.35 mW
static IR drop, 5 mW a SRAM (estimate)      1.83% (12.8 mV)
cell area                                   11,434 um2
utilization                                 56.6%
router violations                           0
hold buffers                                1,059
SLVT share                                  5.8%
==========================================  ===================

The grid is release 1.4's, whose 1.84% at 75.6 mW came from the same current per area. Every check of the
layout, timing and power passed. The verdict was SIGNOFF FAIL on the function checks alone: the bench's
``rx_link`` run stops with "no NAK for a TLP that found the buffer full" in bench, coverage, mutants and
gatesim, the goals lack the bench's figures at 1.6 us, and no record row exists yet.

Own checks: clock report, Gray report, SLVT share, xcheck on the RTL and on the final netlist, the scan
shift through all 16 chains (13 core chains of 1,416 or 1,417 flops) and the floorplan check passed. The
global-route check failed on the M6 edge, and the power report on 1,059 hold buffers against 1,000: 614 sit
at the SRAM inputs, 51 a macro against release 1.4's 47, and 190 on scan links. Both are on the pending list.
