Release 1.4: closure at both grades
===================================

Release 1.4 is release 1.3.1's function (ID 0x5D111400) in one layout, closed at the fast grade (core_clk
0.72727 ns, 1.375 GHz) and signed off at both grades. The first layout (record "Speed 01") met every timing
class and was open on one item, the hresetn port buffer. This record gives the fixes that closed it, each
with its cause and its figures before and after, and the sign-off of the closed layout.

The closed layout was built from the sources of commit dc56f67 with ``make layout`` (eight threads). Its
placement, tree and routing are new, since the reset port buffers change the placement. Synthesis, the
floorplan, the fences, the spare groups and every repair setting are release 1.3's and the first layout's.
No RTL, constraint or configuration changed, and the bench and its models are held at the groundwork's
content.

Fixes
-----

Port buffers
~~~~~~~~~~~~

Cause: timing-driven global placement took the flow's buffer off hresetn and rebuffered part of its
fanout (rebuffer4072), leaving the two reset synchronizer flops of u_rst_h on the port. The flow held the
reset ports' buffers only after the tree, too late. Sign-off's electrical check failed on it in both
configurations.

Fix: the hook before global placement (flow/port_buffers.tcl) puts a BUFx2 on each of the four reset ports
and holds the buffer and the net from the port, before the flow buffers the other ports and before the
placer's timing repair. The flow's own port buffering leaves the held nets alone. Every later stage checks
the port nets and stops the flow if a reset port reaches anything but its held buffer. The flow's log of
the closed layout:

::

    core_rst_n: held port buffer core_rst_n_port_buffer19.
    rx_rst0_n: held port buffer rx_rst0_n_port_buffer20.
    rx_rst1_n: held port buffer rx_rst1_n_port_buffer21.
    hresetn: held port buffer hresetn_port_buffer22.
    After the repairs behind the tree: 486 ports; the 4 reset ports each drive only their held buffer; 0 other ports reach a cell that is neither a buffer nor an inverter.
    After the repairs on global routes: 486 ports; the 4 reset ports each drive only their held buffer; 0 other ports reach a cell that is neither a buffer nor an inverter.
    After the repair on extracted wires: 486 ports; the 4 reset ports each drive only their held buffer; 0 other ports reach a cell that is neither a buffer nor an inverter.
    After the hold ECO in func mode: 486 ports; the 4 reset ports each drive only their held buffer; 0 other ports reach a cell that is neither a buffer nor an inverter.

Sign-off's electrical check went from 12 of 13 items (port_buffers failing on hresetn) to 13 of 13 in both
configurations, and both rows left signoff/pending.

Clock-wire estimate behind the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout's record put the tx outputs about 70 ps worse behind the tree than routed. That estimate
was the speed profile's, in openroad with the platform's clock figure of 51.4 ohm a micron. We set the
clock wires' estimate to M6's figures across and M5's up and down (flow/clock_wires.tcl, derived in the
plan's section "Clock trees and timing budgets"), in the flow's tree hooks and in the profile behind the
tree.

The router that the flow uses does not take that setting: it prices clock nets by the layers they will be
routed on. On the first layout's tree (4_cts) its own estimate gave the same arrivals with either setting
(262.1 ps at u_tx_stripe.lane0_q[16], 304.3 ps at deskew 0's entry 17, 313.5 ps at the low SRAM of the
receive buffer), and tx0_data[16] +14.1 ps. So the flow's repair behind the tree never saw the 70 ps, and
the change moves no cell with this router. It sets the figure that OpenROAD and the profile use.

=======================================  ==========================  ===========  ===============
Layout, fast grade at SS                 Wires                       core_clk     tx outputs,
                                                                     mean (ps)    worst (ps)
=======================================  ==========================  ===========  ===============
first layout, behind the tree            profile, platform figure    316.7        -71.9
first layout, behind the tree            profile, M6 and M5          267.1        +6.8
first layout, routed                     sign-off extraction         260.9        +35.6
closed layout, behind the tree           profile, M6 and M5          275.2        +17.1
closed layout, routed                    sign-off extraction         263.2        +28.3
=======================================  ==========================  ===========  ===============

On the closed layout the estimate puts the latest tx register (late, with the derate) at 283.4 ps against
276.1 ps routed, 7.3 ps apart. The tx outputs' estimate is 11.2 ps under the routed figure, because the
repairs on global routes and extracted wires size the tx path up after the tree (SDFHx1 to SDFHx4 and a
BUFx12f at the pin on the worst bit). Hold buffers went from 649 to 719 and cell area from 9,593.6 to
9,651.2 um2 between the two layouts. These come from the new placement and tree, not from this setting.

core_clk skew
~~~~~~~~~~~~~

Cause, on the first layout at SS (sign-off's extraction, with the derate): the latest sink was the receive
buffer's low SRAM clock pin at 316.5 ps, fed by a BUFx8 at the end of a leaf, 10.6 ps after the latest
registers. Those were deskew 0's entry 17 at 306.0 ps, under tap 3, which the delay buffers had left the
latest of the column taps. A delay buffer is a step of 25 to 45 ps, and the column taps ended 22 ps apart
(mean arrivals 276, 264, 277, 283, 261, 267, 263 and 277 ps in the flow's estimate). The earliest sinks
were lane 1's read-side registers at 246 ps, on a lane-end tap held 25 ps early for the tx outputs.

Fixes, in flow/cts.tcl:

- each column tap's delay buffers, and then the tap, take the sizes that bring its mean arrival nearest
  the target. The flow's log: ``14 buffers ahead of the taps; tap mean arrivals now (ps): 279 280 281 280
  281 280 280 281 250 253.``
- each SRAM clock buffer is tried on its leaf and on every level above it, at BUFx8, BUFx12f and BUFx16f,
  and kept where it clocks the SRAM nearest the registers' mean. All six stayed on their leaf with a
  larger buffer. The receive buffer's low SRAM: ``clock pin at 298.2 ps on its leaf, 286.8 ps on
  clknet_3_2__f_clock_tap_3 through BUFx12f``, against a register mean of 278.9 ps.

Two earlier attempts at the late branches were dropped. Moving every clock gate and leaf buffer whose
registers ended over 50 ps after the earliest one level up its tree, all chosen from one timing, made 52
moves and widened the registers' spread from 246.3-303.8 ps to 225.5-353.3 ps, since the moved pins loaded
the upper nets. Timing each move and keeping it only where no register under the upper net got later kept
4 of 54 and gained 2.4 ps. With the taps trimmed no branch ended over that limit, so neither stayed.

=====================================  =================  ==================
core_clk at SS (clock report)          First layout       Closed layout
=====================================  =================  ==================
skew over every sink, SRAMs included   69.5 ps            43.6 ps
insertion                              201.2-305.8 ps     212.9-293.4 ps
lane end (latest tx register)          260.9 ps           267.1 ps
sign-off clock skew, port skew         -                  40.9 ps, 23.7 ps
=====================================  =================  ==================

Lane ends
~~~~~~~~~

The plan's 240 ps was the estimate that the tx outputs would need at the fast grade. The closed layout
meets them with +28.3 ps at the fast grade and +101.0 ps at the standard grade, with a lane end of
267.1 ps, so the trunk was not shortened. The criterion is now the measured lane end and the tx outputs'
slack against the 10 ps goal (the plan and design review case 59).

Other classes
~~~~~~~~~~~~~

No change and no RTL change: no report line called for one. Slack by class on the routed layout, fast
grade at SS on sign-off's extraction (``make port-arrivals``, scripts/speed_profile.tcl):

=====================  ============  =============
Class                  First layout  Closed layout
=====================  ============  =============
tx outputs             +35.6         +28.3
north inputs           +84.3         +42.4
north outputs          +144.7        +183.3
rx inputs              +272.9        +270.7
SRAM reads             +375.5        +381.1
core_clk, worst unit   +35.1 rx_dll  +48.8 dllp_gen
rx_clk0                +217.5        +116.9
rx_clk1                +206.8        +162.4
hclk                   +661.1        +660.7
=====================  ============  =============

north inputs lost 42 ps with the new placement (worst path tl_tx_data[1] into the fc_credit FIFO) and
stays above 35 ps. rx_clk0 and rx_clk1's worst paths are inside the lane ends' elastic buffers.

Sign-off
--------

Working build, commit 409f679's sources, each configuration with ``--record`` (runs/signoff.csv at
d1140b3):

::

    SIGNOFF PASS silistra_dll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS silistra_dll_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The standard run took 25 min 42 s and the fast one 16 min 23 s. Goals 8 of 8 and 11 of 11; faults 9 of 9
in the standard configuration (two more are planted only at a release).

======================================  ========================  =======================
Figure                                  Standard grade            Fast grade
======================================  ========================  =======================
setup, func SS / TT / FF                +101.0 / +185.6 / +233.3  +28.3 / +112.8 / +160.6
setup, scan SS / TT / FF                +204.1 / +353.8 / +432.8  the same
hold, both modes, FF / SS / TT          +5.6 / +19.8 / +12.3      the same
power on the workload, TT (estimate)    75.57 mW                  79.90 mW
static IR drop, 5 mW a SRAM (estimate)  1.84%                     2.02%
cell area                               9,651.2 um2               the same
hold buffers (make power-report)        719                       the same
======================================  ========================  =======================

Fresh clone, commit 785c682 (its flow, constraints and configurations are 409f679's), ``make signoff``
with only PATH and an empty HOME, on eight threads, in 53 min 16 s (run release-1.4). Synthesis and the
layout repeated the working build exactly: the final DEF and netlist have the same checksums. The verdict
lines:

::

    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silistra_dll_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Goals 8 of 8 and 11 of 11, record 26 of 26 in each configuration, faults 9 of 9 in the standard one, and
the clock report, the
Gray report at both grades, the SLVT share, the four-state reset on the RTL and the final netlist, scan
shift, the floorplan check, the global-route check and both power reports (719 hold buffers, limit 1,000)
passed. Every figure equals the working build's. The bench list took 32.8 s and 33.1 s of simulation
(37.3 s and 30.8 s in the record runs).

Release runs, on the same clone at commit 8b0f7a2 (``signoff run CONFIG --release``, each with its own
output folder):

::

    SIGNOFF PASS silistra_dll: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS silistra_dll_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The standard grade's release run took 18 min 0 s, with faults 11 of 11 (the two planted only at a release
included), and the fast grade's 13 min 35 s.

The worst setup path of each clock (SS) and the worst hold path (FF), as sign-off reported them, are in
runs/release-1.4/ (scripts/path_excerpts.py). Setup, func SS:

========  =============================================================  ========  ======
Clock     Worst path                                                     Standard  Fast
========  =============================================================  ========  ======
core_clk  u_tx_stripe.lane0_q[2] -> tx0_data[2]                          +101.0    +28.3
rx_clk0   u_lane_rx0.u_sync_read_gray.q[4] -> u_lane_rx0.above_target_q  +189.6    +116.9
rx_clk1   u_lane_rx1.in_word_q[28] -> u_lane_rx1.g_entry[9].u_gate       +235.1    +162.4
hclk      haddr[0] -> u_ahb_slave.req_toggle                             +660.7    +660.7
========  =============================================================  ========  ======

Hold, func FF, both grades: core_clk +5.6 ps (a replay SRAM's write data), rx_clk0 +6.7, rx_clk1 +6.4,
hclk +7.5 (hwdata[0]).

Clocks
~~~~~~

The clock report of the closed layout (``make clock-report``, functional mode, sign-off's extraction),
the same at both grades:

=========  =======  ======  ==============  =========  =========
Clock      Corner   Sinks   Insertion (ps)  Skew (ps)  Lane end
=========  =======  ======  ==============  =========  =========
core_clk   SS       15,328  212.9-293.4     43.6       267.1
core_clk   TT       15,328  160.7-218.8     33.6       202.5
core_clk   FF       15,328  129.2-177.4     29.3       165.6
rx_clk0    SS       635     118.5-153.1     10.2       150.5
rx_clk1    SS       635     129.5-171.8     14.3       170.7
hclk       SS       76      51.6-64.4       3.0        -
=========  =======  ======  ==============  =========  =========

Port registers against their clock's mean arrival, fast grade (``make port-arrivals``; ps, negative
earlier; window 36.4 ps at the fast grade and 40 ps at the standard grade, which gives the same arrivals):

=============  ==============  ==============  ==============
Group          SS              TT              FF
=============  ==============  ==============  ==============
tx outputs     -20.2 to -5.8   -14.9 to -0.9   -13.2 to +1.0
north inputs   -6.4 to +2.0    -7.8 to +1.6    -9.0 to +1.2
north outputs  -6.3 to +2.6    -6.6 to +2.9    -6.9 to +3.4
rx0 inputs     -0.3 to +1.6    -1.8 to 0.0     -3.3 to -1.6
rx1 inputs     +0.6 to +5.8    -1.8 to +2.7    -3.6 to +0.3
AHB inputs     -1.4 to +1.1    -1.2 to +0.7    -1.2 to +0.6
AHB outputs    -1.0 to +2.1    -1.2 to +2.2    -1.3 to +2.3
=============  ==============  ==============  ==============

Every register lies inside the window at every corner, so no [[timing.offset]] entry is needed.

Own checks
~~~~~~~~~~

On the working build's layout; the clock and Gray reports ran at both grades and gave the same figures.

- Gray buses: every bus within 640 ps and a spread of 200 ps; worst 150.1 ps (u_lane_rx1.read_gray_q),
  largest spread 42.9 ps (u_lane_rx0.read_gray_q).
- SLVT share 8.1% (limit 25%; first layout 5.9%).
- Hold buffers 719 (limit 1,000).
- Four-state reset on the RTL and on the final netlist: pass (no control output unknown from core cycle
  48 to 737).
- Scan shift: all 16 chains in 1,310 shift cycles.
- Floorplan check: pass, region densities 48.3% to 53.4%, fences 52.8%, 51.8% and 53.0%, spare groups as
  planned.
- Global routing: no gcell edge over capacity.

Hand-off
--------

``make handoff`` on the fresh clone after its sign-off, at commit 8b0f7a2 (the hand-off targets of
runs/handoff-grades.rst; the layout and sign-off files are the release run's), took 18 min 43 s and ended
with rc 0 (run release-1.4-handoff). Lines from it:

::

    compare_lef: PASS: outline, pins, directions and pin shapes identical
    SS: 1606 arcs differ by more than 2 ps
    TT: 1539 arcs differ by more than 2 ps
    FF: 1439 arcs differ by more than 2 ps
    compare_slack: PASS: 12 figures, largest difference 0.000 ps, limit 2 ps      (each grade)
    timing models: one set for both grades, every arc within 0.5 ps
    ppm_runs: 6 passed, 0 failed                                                   (each grade)

- Abstract: identical to release 1.3's, outline and all 488 pins.
- SDC: one file for each grade, mode and corner, with the grade's periods written in. Each was read back
  with SPEED_GRADE unset on the shipped netlist and SPEF, and its worst setup and hold equal its grade's
  sign-off run to 0.000 ps in both modes at SS, TT and FF (readback/slack_against_signoff_GRADE.txt).
- Timing models: the fast grade's models against the standard grade's, every entry of every table: 948
  arcs in 2,940 tables at each corner, largest difference 0.0001 ps (rx_clk0's minimum period), so one set
  ships for both grades (readback/liberty_grades.txt).
- Arcs against release 1.3.1, whose arcs equal release 1.3's: 1,606 of 1,864 moved by more than 2 ps at SS,
  1,539 at TT and 1,439 at FF, because the layout is new (doc/liberty-changes-1.4.rst, written by ``make
  liberty-changes`` from this hand-off). The largest at SS are rx_rst1_n's recovery against rx_clk1
  (-165.3 ps), the scan_out clock-to-output times (-81.6 to +116.3 ps), tl_tx_data's setup times (-109.8
  to +72.5 ps), tl_rx_ready's setup (-82.0 ps) and core_clk's minimum period (-77.1 ps).
- ppm runs, RTL and shipped netlist with the same counts (skip words inserted / dropped on each lane):

===========  ===========================  ===========================
Run          Standard grade               Fast grade
===========  ===========================  ===========================
ppm_plus     +19.201 ns skew, 0 / 24      +17.455 ns skew, 0 / 25
ppm_minus    -19.200 ns skew, 25 / 0      -17.455 ns skew, 24 / 0
skew_beyond  +20.000 ns skew, 0 / 23      +18.182 ns skew, 0 / 25
===========  ===========================  ===========================

The arc and pin tables of this hand-off are committed as handoff/release-1.4-arcs-{SS,TT,FF}.txt and
handoff/release-1.4-pins.txt, for the next release's comparison.

Open and unchecked
------------------

- The clock-wire setting has no effect with the router used here, so the flow's estimate behind the tree
  is the router's own. Only the speed profile and OpenROAD take the M6 and M5 figures.
- Hold buffers rose from 649 to 719 and SLVT from 5.9% to 8.1% on the new placement. Both are inside their
  limits. The cause was not split between the placement and the tree.
- scan_in[8], scan_in[14] and test_mode reach an inverter at the port rather than a buffer; sign-off's
  electrical check passes them.
- The fast grade's hold figures are the standard grade's: hold does not depend on the period.

CI: ``.ci/run`` on a clean clone of 6965a4d, with only PATH and an empty HOME, passed 6 of 6 in 9 min 25 s,
the lock item of both configurations included. A run at 409f679 passed 6 of 6 in 13 min 54 s beside a
sign-off run.
