ECO 1: skip-word counters on the release 1.0 layout
===================================================

ECO 1 adds four saturating skip-word counters (SKIP_DROP0/1 at 0x080 and 0x084, SKIP_REPEAT0/1 at 0x088 and
0x08C) to release 1.0's routed database, as the specification's section "ECO 1: skip-word counters" and the
interface notes describe. Release 1.0's rtl/, tb/, constraints/ and flow/ are unchanged. The change is three
patches in eco/ (RTL, constraints, bench), which ``make eco-src`` applies to a copy in build/eco1/src.

Flow
----

``make eco-layout`` runs these steps:

- It synthesizes the patched copy as release 1.0 was synthesized, into build/eco1/synth.
- eco/cones.tcl reads that netlist and writes the fan-in cones of the new registers and of the changed ones
  (``u_csr.ack_rdata[15:0]`` and ``u_csr.ack_error``, listed in eco/eco1_registers.tcl). The cones are cut at
  registers, macros and ports.
- eco/eco1.tcl works on a copy of release 1.0's 6_final.odb, with sign-off's SS and FF extraction of it:

  - It checks that the patched netlist keeps every release register and adds only the listed ones.
  - It copies the cones in, and removes the old cone gates that lose every load.
  - It places the new cells at the mean of their neighbours and legalizes them with every release cell
    locked. The new cells join a lane-end fence where they land.
  - It hangs each new register on the nearest ungated leaf net of its clock, with at most four new sinks a
    leaf.
  - It swaps the new flops (synchronizer stages excepted) for scan flops and stitches each into the
    shortest chain of its clock, ahead of that chain's nearest flop. scan_en comes from the nearest leaf.
  - It reads the patched constraints again once the new pins exist. It repairs only the new logic, every
    release cell and untouched net being held, to 30 ps of setup and 15 ps of hold margin on placement
    estimates, in functional mode and with scan_en at 1.
  - It removes the wires of every net whose pins changed, routes those nets again with an incremental
    global route and a detailed route, checks antennas, and puts the fill back.
- The flow's final report and GDS merge follow. eco-equiv proves the routed netlist equal to the patched RTL.

The script checks after each step that no release cell has moved. In the first runs, repair moved six
release cells by one site while it placed its own buffers. Since then the release cells stay locked until
the last legalization, and none moves.

Figures
-------

.. image:: ../doc/images/eco1.png
   :alt: ECO 1 layout with the added cells in red

The picture (``make eco-picture``) shows the ECO layout in grey with the 1,178 added cells in red and the
three fences outlined. Most of them stand in and beside lane 1's fence in the south-east corner, where the
register interface and lane 1's drop counter are, and a smaller group in lane 0's fence in the south-west.
The rest are scan links, scan_en leaves and repair buffers spread along the SRAM row's channels. The change
list names 1,196 added cells, and 1,178 of them are in the final layout, which is also sign-off's count. The
other 18 are copied cone gates of the register interface's address decode (11 AND2x2, 5 AND3x1, an INVx1
and an INVx2, eco1_cell_425 to eco1_cell_480), which the ECO's own setup repair
(``repair_timing -setup -setup_margin 30``) rebuilt. Its log reports three rebuilt cones of logic, and in the
final DEF the outputs of those cones are driven by its eight new gates (remap7999 to remap8001 and remap8105
to remap8109, AND3 and AND4), while the nets inside them are gone. The copied cells were not held, and the
change list writes an added line when each cell is created, before repair, with no removed line for the
ECO's own cells. Traced on the release 1.1 build's ECO log, change list and final DEF.

The figures come from the whole sign-off run of signoff/silistra_dll_eco1.toml with ``--record`` on the ECO
layout built at commit 5552fc2 from the release 1.0 layout of the same build. It ended in SIGNOFF PASS with 29
checks (frozen and goals among them; faults not listed yet then, and run on their own afterwards), and its
figures are in runs/signoff.csv. Utilization is 57.0% routed (release 56.7%), IR drop 2.22% of VDD as in the
release, and power on the workload 79.8 mW (79.5), the last two estimates. An earlier whole run, before the
chain balance and the scan_en leaves, had failed electrical on 51 SE pins over the slew limit.

.. list-table:: The ECO's changes (sign-off's frozen check, goals derived in the configuration)
   :header-rows: 1

   * - Figure
     - ECO 1
     - Goal
   * - Cells added (1,017 cone cells, 94 registers, repair's buffers)
     - 1,178
     - at most 1,200
   * - Cells removed (old read-data and error-flag cone)
     - 225
     - at most 225
   * - Release cells moved, resized
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - 2,420
     - at most 2,500
   * - New sinks on the clock tree
     - 94
     - listed under except

.. list-table:: Release 1.0 and ECO 1 (sign-off, ps)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup func SS / TT / FF
     - +29.7 / +156.0 / +215.4
     - +29.7 / +156.2 / +215.5
   * - Setup scan SS / TT / FF
     - +163.7 / +323.5 / +410.3
     - +161.7 / +320.9 / +408.4
   * - Hold FF / SS / TT (both modes)
     - +4.0 / +13.0 / +8.9
     - +4.0 / +12.7 / +8.5
   * - Sign-off clock skew, clock slew
     - 51.5, 47.3
     - 51.4, 47.3
   * - Worst path of the new logic, setup SS
     - none
     - +44.3 (``u_csr.ack_rdata[11]``)

The worst setup path is release 1.0's (``u_rx_dll.fin_class_q[0]``) in both. Before the counter's
saturation was taken off the adder's carry chain, the counters were the worst paths at +14.5 ps. A hold
miss of -1.3 ps on a new scan link (``u_lane_rx1.skip_repeated`` to ``u_csr.skip_count[2][0]/SI``) led to the
15 ps hold margin. 51 SE pins over the slew limit, where all counter flops had taken one scan_en leaf, led
to the four-load limit.

``make eco-own-checks`` on the same ECO layout passed every own check: clock report, Gray report with the
drop count, SLVT share, four-state reset on the patched RTL and on the routed netlist, scan shift through all
16 chains, and the floorplan check (core chains 1,175 to 1,176 flops, lane chains 621).

.. list-table:: Own checks, release 1.0 and ECO 1 (ps, SS unless named)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - core_clk insertion, skew, lane ends
     - 209.7 to 296.2, 53.8, 254.7
     - 210.3 to 301.5, 57.9, 254.8
   * - rx_clk0 insertion, skew
     - 110.7 to 144.3, 10.8
     - 110.7 to 148.2, 14.8
   * - rx_clk1 insertion, skew
     - 114.1 to 162.5, 24.5
     - 114.1 to 162.6, 24.6
   * - hclk insertion, skew
     - 54.0 to 65.7, 1.4
     - 54.0 to 65.8, 1.4
   * - core_clk at FF: insertion, skew
     - 128.6 to 181.1, 33.7
     - 129.0 to 181.3, 33.3
   * - Gray pointers, worst and largest spread
     - 145.4, 35.4
     - 146.2, 35.5
   * - Drop count buses, worst and largest spread
     - none
     - 218.3, 39.7 (lane 0)
   * - SLVT share
     - 4.8%
     - 5.0%

The 94 new sinks on existing leaf nets moved core_clk's skew from 53.8 to 57.9 ps, inside the 80 ps limit.
The floorplan check gives the east lane end 54.9% of placed density and lane 1's fence 54.4%, against 54.2%
and 52.3% on release 1.0's routed layout and a limit of 55%. These two regions now have the least room left
for a later ECO.

The incremental global route of the 2,061 touched nets first left an overflow of 52 and, after rerouting
them with their neighbours, ended with 2 gcell edges 2 tracks over the adjusted capacity, with free tracks
on both. Release 1.0's global route had no such edge. Detailed routing of the ECO ended with 0 violations,
and sign-off's routing and drc checks pass, so the edges were left as they are (the router's ECO log,
build/eco1/flow/logs/asap7/silistra_dll/base/6_0_eco1.log).

Both edges lie at x of about 277.0 to 278.2 um and y of 17.1 to 18.2 um, in the west end of lane 1's fence,
and the nets over them are mostly the register interface's new read logic (the global router's congestion
report). More rounds of congestion repair in the incremental route changed nothing. One free site each
side of the new cells at legalization (set_placement_padding on the added instances) spread that logic and
left no edge over the reserve, 2,351 nets rerouted and 1,172 cells added. But the new scan link from
``u_lane_rx1.drop_seen_q[0]`` to a replay-buffer flop's SI then had the worst hold at FF, +1.9 ps against
+4.0 ps (sign-off's slack check on that layout), so the trial was not taken into release 1.1. A later ECO in
that corner should pad its cells and repair hold to more margin on the routed scan links.
IR drop, power and utilization of the ECO layout come from the sign-off run with ``--record``, which is not
in this record.

Hand-off and ppm runs
---------------------

``make handoff-eco`` (7 min 7 s, commit d5e2be0 with the ECO layout above) built and read back every view of
the ECO layout into build/handoff-eco1. Its abstract has the outline and all 488 pins of release 1.0's,
identical in direction, layer and shape (compare_lef: PASS). The Gray report at SS from sign-off's extraction
gives the drop count buses 209.0 ps worst with a spread of 36.4 ps (lane 0), and 135.7 and 4.6 ps (lane 1).

The ppm runs of the hand-off ran the patched bench on the patched RTL and on the shipped netlist, 80,000
cycles of traffic each, and all six passed. The RTL and the netlist gave the same counts:

===========  ===========  ==============  ==============
Run          Net edges    Lane 0 drops /  Lane 1 drops /
             per lane     repeats         repeats
===========  ===========  ==============  ==============
ppm_plus     +24          24 / 0          23 / 0
ppm_minus    -25          0 / 24          0 / 24
skew_beyond  +23          23 / 0          23 / 0
===========  ===========  ==============  ==============

The bench requires at least the corrections that a 16-entry buffer resting at 4 words must make, none in
the wrong direction, and drops less repeats equal to the net recovered-clock edges less the change of fill
within the specified band. Net edges are the bench's count of recovered-clock edges less core edges over
the run. The repeat counts of 24 against 25 net edges fit two-cycle holds, each inserting two words.

A lane whose fill-low register is tied to 0 passed release 1.0's ppm runs. With the counters the ECO's
bench fails it: ppm_minus reports 0 repeats where at least 4 are expected, and the resets run reports
0 repeats after a lane reset where 100 to 422 are expected. The fault is the configuration's [[fault]] row
fill_low_tied, which a sign-off faults run saw caught.

Hold buffers of release 1.0
---------------------------

The release 1.0 build holds 2,314 hold buffers (1,946 HB1, 278 HB2, 79 HB3, 11 HB4). The repair after the
clock tree added 882 and the repair on global routes 1,432. They were grouped as in runs/hold-buffers.rst:
each buffer goes to the endpoints whose worst FF or SS hold path runs through it. The slack after repair is
from the routed layout with sign-off's SPEF, and the slack before repair from the same layout without the
buffers, on placement estimates.

.. list-table:: Hold buffers of release 1.0 by endpoint group (ps, worst / median)
   :header-rows: 1

   * - Group
     - Buffers (tree / global route)
     - Before, FF
     - After, FF
     - Trial K
   * - North stream inputs
     - 117 (24 / 93)
     - -10.3 / +13.9
     - +21.5 / +35.9
     - 67
   * - Lane inputs
     - 72 (72 / 0)
     - -13.9 / +1.1
     - +25.9 / +35.7
     - 87
   * - SRAM inputs (estimate)
     - 338 (282 / 56)
     - -24.2 / +3.7
     - +14.5 / +27.9
     - 458
   * - Scan SI pins
     - 1,767 (504 / 1,263)
     - -49.7 / -0.5
     - +8.7 / +23.5
     - 1,514
   * - Others
     - 20 (0 / 20)
     - -34.1 / -17.6
     - +24.9 / +44.1
     - 2

The global-route pass again padded endpoints that already met hold. It found four failing endpoints on its
own estimates and still inserted 1,432 buffers. Of the scan endpoints with a buffer, 704 of 1,448 met hold
before repair at both corners. Scan mode was not timed for this table. The SS hold figure of that analysis
(+10.5 ps) differs from sign-off's +13.0 ps, and the cause was not found.

Constraints across the scan swap
--------------------------------

The functional SDC creates 14 set_max_delay and 14 hold cuts. Timing merges the hold cuts that share a
clock, so every SDC that the flow writes holds 21 exceptions. The scan swap replaces each flop by a new
instance with the same name. Four set_max_delay bounds and two merged hold cuts name only clock pins of
swapped flops: the held request, the held acknowledge and the two lanes' buffer words. When the old
instances go, the router drops these six, with a warning each, in the session of the tap-cell step that
runs the swap.

No later stage lost them. That step writes only its database. The floorplan's SDC was written before the
swap, and the scan flops keep the old names, so every later stage reads all 21 exceptions from its stage
SDC (checked for 2_floorplan, 3_place, 4_cts, 5_1_grt, 5_route and 6_1_fill). The clock-tree hook also
reads the source SDC again, and sign-off reads the source SDC. The ECO reads the patched SDC after its edits.

Mutant survivors
----------------

The mutation run on the patched RTL catches 27 of 30 mutants drawn over all modules and 19 of 20 in control
logic (bars 26 and 14), the same draw and the same four survivors as release 1.0's run. None lies in the
ECO's logic. We studied each survivor against the specification with scratch benches that reach inside the
design and are not part of the project, and found no specified behaviour at the ports that tells it from the
design, so the bench patch stays as it was. The fresh-clone run of the release gave the same four.

- 9, ``u_ahb_slave.u_core_rst_sync.stage1_q`` stuck at 1. The synchronized core reset only widens the
  register interface's refusal window, and that window always lies inside the handshake reset's. Both
  assert on the second hclk edge after the core reset reaches hclk, and at the specified clocks the
  handshake reset releases at least 10.0 ns after core_rst_n rises, the synchronized flag by 9.0 ns. The
  nesting holds while core_clk's period is at most 0.4 of hclk's (0.32 at the specified clocks). A scratch
  run with a 4.0 ns core_clk showed the mutant: an access four hclk cycles after the release was answered
  OKAY while the core was still in reset. A monitor over the twelve bench runs at the specified clocks
  never saw the flag low with both register-interface resets high after the first reset had acted.
- 10, ``~lane_reset`` stuck at 1 in the bonding condition. A lane reset blocks bonding only in the first
  cycle of the in-reset flag on core_clk, because the deskew buffer is cleared after that. The mutant bonds
  in that one cycle and loses the bonding in the next, so error counter 2 counts one loss where the design
  counts none. A sweep of a lane 0 reset over 70 offsets 0.1 ns apart after a marker on lane 1 gave the
  mutant's count from 3.2 ns on and the design's from 4.0 ns on, one core cycle apart, which is exactly what
  a design whose flag crosses through one more flop gives. The specification fixes no such latency, so the
  count at that boundary is now stated as open in the specification's "Deskew and bonding".
- 20, an inverted constant in the continuation header's HEC with ``last`` at 0. Such a header is sent only
  for a TLP of more than 128 link dwords, which no legal TLP reaches (64 payload dwords at most). The bench
  sends every legal continuation length, 1 to 6, many times per run, and the mutant leaves those headers
  unchanged. A scratch TLP with a length field of 0 showed it (header ``ec000040`` against ``eb000040``).
  The interface notes' transmit paragraph now forbids such a TLP and leaves its framing unspecified.
- 93, ``in_valid_q && in_sop_q`` stuck at 0 in ``u_rx_dll.drop_open``. Receive framing raises its abort
  whenever a TLP start meets an open TLP, and every other way of closing an open TLP without its end dword
  raises it too. The abort reaches the link layer no later than the new start beat (in the same cycle for
  a one-dword frame), so the link layer never sees a start beat while its TLP is open. A monitor over the
  twelve runs saw none. Only a bench that drives the link layer's input alone could show this mutant.

The bench took 36.2 s of simulation in the fresh-clone run (budget 40 s). Under a load of about 13 it took
46.3 s, and ``test=ahb`` alone takes 12 to 18 s of it. The abort path of the receive link layer is reached
only a few times (twice in rx_link and twice in resets).

Open
----

- The fresh-clone runs of release 1.1 are in runs/release-1.1.rst. The passes above come from separate runs
  in the working build, and the fresh clone gave the same figures and the same ECO layout (its DEF has the
  checksum of the working build's).
- The incremental global route's 2 gcell edges over the reserve and the east lane end's 54.9% (above).
- The four mutant survivors (above).
