Silistra-DLL releases
=====================

Every release of the block is a routed layout with its hand-off views, signed off from a fresh clone of its
commit. A release is built with ``make signoff`` and ``make handoff`` on that clone, and then the release run
(``signoff run CONFIG --release``) of each configuration must give SIGNOFF PASS. A metal-only fix keeps the
base layers, pins and outline of the release it fixes and adds one to the ID's metal revision. To rebuild a
release, we check out its commit and run the same two make targets there, since each commit holds the
scripts, patches and configurations of its own layout. Releases are listed newest first, after the one that is
in progress.

In progress
-----------

Release 1.5, base layout
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 lays the base out anew at both grades, from sources that carry release 1.4.1's exactly-full
guard and the mends of three faults (record "Fixes 01: receive NAKs, the non-posted credit flag, and new
layouts"). A TLP cut after its first frame's header or its sequence dword, and an aborted duplicate or
out-of-order TLP, now get a NAK, and ``tl_tx_credit_np`` counts one data credit a non-posted TLP, so it
rises against a far end with fewer than 16 non-posted data credits. The ID reads 0x5D111500. The grid gained an
M5 pair at each SRAM halo's edge, since the first layout's leaf buffers at the channel row ends dropped
3.07%.

- ``signoff run --record`` of both grades on the working build of e752efb gave SIGNOFF PASS, and a fresh
  clone of 8184b57 repeated it with the same checksums (``make signoff`` in 78 min 19 s, rc 2 from the
  derivative's pending global-route check alone).
- The hand-off views, the ppm runs on its shipped netlist and the release runs are not made yet, so release
  1.4.1 stays the release to ship.
- ECO 3's patches, flow/metal_eco3.tcl and signoff/silistra_dll_eco3*.toml are outside ``make signoff`` and
  CI. They run at commit 8f5e825, on release 1.4's sources.

Deep-buffer derivative (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative serves a dock behind another dock, where ACKs and credit updates return up to 1.6 us after a
TLP. The top-level parameter ``DEEP_BUFFERS``, which design_deep.json sets by a define, doubles every
buffer that covers that round trip: a 16 KB replay buffer in eight SRAMs, a 256-entry replay index, an
8 KB receive buffer in two SRAM pairs, credits of 24/384, 8/8 and 8/80, a REPLAY_TIMEOUT of 4,096 and the
ID 0x5D121500. Its default of 0 elaborates the base. The derivative is laid out at the standard grade in build/deep from the same scripts (``make deep-layout``,
flow/config_deep.mk) and signed off with signoff/silistra_dll_deep.toml. It is specified in the
specification's section "Deep-buffer derivative" and in the interface notes' section of the same name.

History so far (record "Deep 01: the deep-buffer derivative's first pass"):

- The first build, at 584350c and signed off at dec5f52, ran on RTL whose replay buffer could overfill.
  Its sign-off failed in the bench (record "Bench for the deep-buffer derivative"). The size checks found
  that a replay buffer left exactly full overfills, and release 1.4 has the same fault.
- The RTL with the replay buffer's guard is frozen at e6d73e9. The outline is fixed at a die of
  380.16 x 98.28 um (37,362 um2) and a core of 375.84 x 93.96 um, and later joined the derivative's limits
  as the die_area_um2 goal (at most 37,363 um2).
- The second build, with ``make deep-layout`` and the recorded sign-off run at 995d9fb, is the first full
  pass (run deep-01): SIGNOFF PASS with 28 checks and goals 11 of 11, figures recorded at 97f4157. These
  are first figures for the closure that follows, not a release.
- ``make signoff`` on a fresh clone of f6b8363 took 74 min 11 s. It rebuilt the same layout, with the same
  checksums and figures, and gave SIGNOFF PASS for it and for both of release 1.4's grades, whose layout
  kept release 1.4's checksums. It ended with rc 2 on the derivative's global-route check, which is pending
  (record "Deep 01: the deep-buffer derivative's first pass", section "Fresh-clone make signoff").
- CI with the derivative's steps, ``.ci/run`` on a clean clone of 2543327 with only PATH and an empty HOME
  and no other job on the machine, passed 11 of 11 steps in 10 min 7 s. On 97f4157 it took 13 min 30 s
  while a ``make signoff`` ran beside it.

- The RTL changed again at 050b6f2 for the three receive and credit faults that the base shares. The
  layout was built again with them and with the grid's M5 pairs at the halo edges, and ``signoff run
  --record`` at e752efb gave SIGNOFF PASS (record "Fixes 01", section "Derivative layout").

Further figures of run deep-01:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Derivative, run deep-01
     - Release 1.4's configuration
   * - 256-byte writes, every ACK 1.6 us after its TLP, median and mean
     - at most 36 and 36.5 cycles
     - 36, 36.07
     - 36, 68.08
   * - 64-byte writes at 1.6 us, mean
     - at most 12 cycles
     - 11.53
     - 20.51
   * - Receive rate over whole 1.6 us credit loops
     - at least 30 Gb/s
     - 30.72 Gb/s
     - 15.36 Gb/s
   * - Synthesized cells
     - 
     - 42,895
     - 
   * - Scan chains
     - 16, core chains 1,350 to 1,500 flops
     - 13 of 1,416 or 1,417, lanes 621, hclk 64, all 16 shift
     - 

Open for the derivative:

- Global routing leaves four M6 edges one track over their derated capacity at the SRAM row's pin edges,
  where the replay read multiplexer crosses the eight banks (signoff/pending). Detailed routing is clean.
- Placement read -82.9 ps on the replay bank select and -60.6 ps on an error counter before the tree's
  repair, over the 5% aim. Repair met both (+92.7 and +139.1 ps routed). The lane ends sit at 294.3 ps
  against the planned 300 ps.
- The hold-buffer limit is 1,300 for the derivative, raised from 1,000 with the first layout's reason
  (twelve SRAMs and longer scan links), and the goals on power and cell area come from its first build.
- The bench list took 41.0 s in the derivative's recorded sign-off run beside other jobs, over the 40 s
  guideline. Alone, in the fresh clone's run, it took 30.6 s.
- Its ppm runs and hand-off views are for the closure.

Release 1.4.1
-------------

Errata of releases 1.0 to 1.4.1 and of the derivative's builds before release 1.5, mended in release 1.5's
sources: a TLP cut by a marker set after its first frame's header or its sequence dword, or an aborted
duplicate or out-of-order TLP, gets no NAK and waits for the far end's replay timer, and
``tl_tx_credit_np`` needs 16 non-posted data credits for each TLP counted, so it never rises against a far
end that grants fewer.

Release 1.4.1 is commit f44bd19: release 1.4's routed layout changed in metal alone (ECO 3), for every part
of both speed grades. It refuses a TLP while the replay buffer is exactly full, which fixes the erratum of
releases 1.0 to 1.4, and its ID reads 0x5D111401 (interface notes, sections "Transmit" and "ID register").
It supersedes release 1.4.

- Release 1.4's rtl/, model/, tb/ and constraints/ stay as they are, so that release 1.4's layout rebuilds
  with its checksums. eco/ holds the change as patches, which ``make eco-src`` applies to a copy with a
  design file for each grade.
- The layout change is flow/metal_eco3.tcl on release 1.4's routed database: twelve spare gates and the
  revision tie of bit 0, 34 nets routed again, no cell added, moved or resized. ``make signoff`` checks the
  equivalence of its routed netlist with the patched RTL, and a copy with one gate changed compares as not
  equivalent.
- signoff/silistra_dll_eco3.toml and signoff/silistra_dll_eco3_fast.toml sign it off at the two grades, with
  release 1.4's limits and goals and a [frozen] table on release 1.4's routed DEF. The masks that change are
  M2 to M7 and V1 to V6; the abstract is release 1.4's and no Liberty arc moved by more than 2 ps.
- Release record "Release 1.4.1: fresh clone, hand-off and release runs": a fresh clone's ``make signoff``
  gave SIGNOFF PASS for both configurations of release 1.4.1 and listed only the erratum for release 1.4's
  (2 h 11 min 19 s, rc 2 from the derivative's pending global-route check), ``make handoff`` read back, and
  both release runs gave SIGNOFF PASS.

To rebuild it, check out f44bd19 and run ``make signoff`` and ``make handoff``; the hand-off is release
1.4.1's. ``make handoff HANDOFF_ONE=1`` at the same commit builds release 1.4's views.

Release 1.4
-----------

Release 1.4 is commit 8b0f7a2 (record "Release 1.4: closure at both grades"): release 1.3.1's function
(ID 0x5D111400) in one layout, closed at the fast grade and signed off at both grades. The layout keeps
release 1.3's die of 318.60 x 82.89 um and core of 314.28 x 78.57 um. The SRAM row lies on the south edge,
with the receive buffer pair west of centre and the replay buffer's two pairs east of it. Lane 0's fence
is in the south-west corner, lane 1's with the register interface in the south-east, and the deskew and
bonding fence at the centre of the logic band. ``make picture`` draws it without supplies and fill.

``make signoff`` on a fresh clone of commit 785c682 (run release-1.4) gave SIGNOFF PASS for both grades in
53 min 16 s on eight threads: synthesis and the layout about 10 min, the standard grade's sign-off 18 min
and its reports and own checks 7 min, the fast grade's sign-off 13 min and its reports 6 min. The layout is
identical to the working build's. The commits from 785c682 to 8b0f7a2 changed the hand-off, documents and
one comment. On that clone, updated to 8b0f7a2, ``make handoff`` built and read back the views of both
grades in 18 min 43 s (run release-1.4-handoff), and the release runs passed. The fresh clone of f6b8363
rebuilt the same layout with release 1.4's checksums.

To rebuild it, check out 8b0f7a2 and run ``make signoff`` and then ``make handoff``.

What changed:

- rtl/, model/ and tb/ hold release 1.3.1's function, so counter 9 counts only DLLPs whose CRC fails, and
  the revision ties give 0x1400 (ID 0x5D111400).
- The constraints take the grade from SPEED_GRADE (standard unless set). signoff/silistra_dll.toml signs
  off the standard grade with design.json, and signoff/silistra_dll_fast.toml the fast grade with
  design_fast.json, on the same layout files.
- Synthesis and the layout run at the fast grade (LAYOUT_GRADE in the Makefile), from release 1.3's
  floorplan, fences, spare groups and revision pairs. The reset port buffers are held from before global
  placement, the clock taps are trimmed by size, and each SRAM clock buffer sits at the level and size
  nearest the registers' mean arrival.
- The hand-off ships one SDC for each grade, mode and corner, with the grade fixed, and one set of timing
  models for both grades (integration notes, section "Release 1.4 (two speed grades)").

Erratum: when TLPs of mixed sizes leave exactly 34 words of the replay buffer free, the buffer fills, then
takes one more TLP over the oldest held one, and a later replay sends wrong data with a good LCRC. 256-byte
writes alone never meet it. Release 1.4's netlist stays as signed off, and the derivative and release 1.4.1
have the fix. At release 1.4's sign-off its bench list did not run the size checks, so that its logs stayed
as they were. From f69cc93 both grades' bench lists run them, and the tx_replay run with ``+size_checks``
fails at both grades, listed in signoff/pending as the erratum.

Figures
~~~~~~~

The figures come from run release-1.4 and from the record runs, own checks, power reports and profiles of
the same layout at the same sources (run release-1.4-record). Release 1.3.1's signed-off figures are beside
them (record "Release 1.3.1"). Throughput and latency rest on the SRAM's behavioural model, and power, IR
drop and the timing of paths through the SRAMs on its typical-only views, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.4, standard grade
     - Release 1.4, fast grade
     - Release 1.3.1
     - From
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 29 checks, goals 8 of 8, faults 9 of 9
     - PASS, 28 checks, goals 11 of 11
     - PASS
     - sign-off, runs release-1.4 and release-1.4-record
   * - Clock periods (core_clk, rx_clk0 and rx_clk1 at +300 ppm)
     - standard 0.8 ns, fast 0.72727 ns
     - 0.8, 0.79976 ns
     - 0.72727, 0.72705 ns
     - 0.8, 0.79976 ns
     - sign-off period figures
   * - Throughput, 256-byte writes at the lane outputs and at tl_rx, median
     - at most 36 cycles
     - 36, 36
     - 36, 36
     - 36, 36
     - bench run workload
   * - The same, mean
     - printed beside the median
     - 36.75, 36.57
     - 36.74, 36.57
     - not printed
     - bench run workload
   * - 256-byte writes with every ACK 800 ns after its TLP, median and mean
     - plan: 36, and a mean of 37.3 to 38 in the fast grade
     - 36, 36.07
     - 36, 37.32
     - not measured
     - bench run rates
   * - Acknowledge latency (ack_cycles)
     - at most 28 cycles
     - 21 (16.8 ns)
     - 21 (15.3 ns)
     - 21
     - bench run ack_latency
   * - No lost or reordered data at +300 and -300 ppm at the tolerated skew
     - pass
     - pass at 19.2 ns, RTL and shipped netlist
     - pass at 17.45 ns, the same
     - pass, final netlist
     - make handoff (run release-1.4-handoff)
   * - Counter 9 (0x064), ID register
     - specification
     - DLLPs whose CRC fails, 0x5D111400
     - the same
     - the same, 0x5D111301
     - bench runs framing, ahb
   * - Setup, func SS / TT / FF
     - met, goal +20 ps standard, +10 ps fast
     - +101.0 / +185.6 / +233.3 ps
     - +28.3 / +112.8 / +160.6 ps
     - +54.1 / +169.2 / +227.2 ps
     - sign-off slack
   * - Setup, scan SS / TT / FF
     - met
     - +204.1 / +353.8 / +432.8 ps
     - the same
     - +176.7 / +337.6 / +422.9 ps
     - sign-off slack
   * - Hold, both modes, FF / SS / TT
     - met, goal +3 ps
     - +5.6 / +19.8 / +12.3 ps
     - the same
     - +5.8 / +16.7 / +10.0 ps
     - sign-off slack
   * - Port registers from their clock's mean arrival, every corner
     - max(5% of the period, 30 ps), 40 ps standard, 36.4 ps fast
     - within 20.2 ps (tx registers 5.8 to 20.2 ps early at SS)
     - the same
     - pass
     - sign-off clocks, make port-arrivals
   * - Port buffers
     - a buffer at each port that switches
     - pass
     - pass
     - pass
     - sign-off electrical
   * - Power on the workload, TT (estimate)
     - goal 76.5 mW standard, 84.5 mW fast
     - 75.57 mW
     - 79.90 mW
     - 75.0 mW
     - sign-off power
   * - Cell area
     - goal at most 9,900 um2
     - 9,651.2 um2
     - the same
     - 9,580.3 um2
     - sign-off placement
   * - Hold buffers
     - goal at most 1,000
     - 719
     - the same
     - 848
     - make power-report
   * - core_clk skew and insertion, SS
     - 80 ps, 350 ps
     - 43.6 ps, 212.9 to 293.4 ps
     - the same
     - 55.0 ps, 292.1 ps
     - scripts/clock_report.tcl
   * - Lane end and tx outputs' slack, SS
     - tx outputs at least the setup goal
     - 267.1 ps, +101.0 ps
     - 267.1 ps, +28.3 ps
     - 251.8 ps
     - scripts/clock_report.tcl, sign-off slack
   * - rx_clk0 / rx_clk1 skew and insertion, SS
     - 80 ps, 350 ps
     - 10.2 / 14.3 ps, 153.1 / 171.8 ps
     - the same
     - 8.3 / 13.4 ps, 140.9 / 157.2 ps
     - scripts/clock_report.tcl
   * - hclk skew and insertion, SS
     - 80 ps, 350 ps
     - 3.0 ps, 64.4 ps
     - the same
     - 2.6 ps, 63.2 ps
     - scripts/clock_report.tcl
   * - Gray buses, worst datapath and spread, SS
     - 640 ps, 200 ps
     - 150.1 ps, 42.9 ps
     - the same
     - 137.6 ps, 35.6 ps
     - scripts/gray_report.tcl
   * - SLVT share of cells
     - at most 25%
     - 8.1%
     - the same
     - 4.9%
     - scripts/vt_share.py
   * - Static IR drop per rail, 5 mW a SRAM (estimate)
     - at most 3%
     - 1.84%
     - 2.02%
     - 2.36%
     - sign-off ir
   * - Global-routing overflow
     - 0, no edge over capacity
     - 0
     - the same
     - 0
     - scripts/check_grt.py
   * - Region density, spares counted
     - every region 35% to 55%, lane-end fences at most 53%
     - 48.3% to 53.4%, fences 52.8% and 51.8%
     - the same
     - 47.7% to 53.0%
     - scripts/check_floorplan.py
   * - Abstract against release 1.3
     - outline and all 488 pins identical
     - identical
     - the same
     - identical
     - make handoff
   * - Timing models of the two grades
     - one set where every arc agrees within 0.5 ps
     - one set for both grades
     - the same
     - 
     - make handoff
   * - Scan chains
     - 16, core_clk chains 1,100 to 1,250 flops and balanced
     - 13 of 1,173 or 1,174, lanes 621, hclk 64, all 16 shift
     - the same
     - the same lengths
     - scripts/check_floorplan.py, scripts/scan_shift
   * - Coverage, lines and branches
     - 90%
     - 99.35%, 98.82%
     - the same
     - 99.35%, 98.82%
     - sign-off coverage
   * - Mutants caught
     - 85%, 70% in control
     - 90%, 95%
     - 90%, 95%
     - 90%, 95%
     - sign-off mutants
   * - Bench list, simulation time
     - guideline 40 s
     - 32.8 s (37.3 s in the record run)
     - 33.1 s (30.8 s)
     - 40 to 46 s
     - sign-off bench

Known limits
~~~~~~~~~~~~

These stood open for release 1.4 at its sign-off, beside the erratum.

- The flow estimates clock wires behind the tree at M6's and M5's figures, but the router used here prices
  clock nets by their routing layers whatever the setting, so only the speed profile and OpenROAD take
  them. The first layout's 70 ps gap between the estimate and the routed tx outputs was the profile's
  alone.
- Hold buffers rose from 649 to 719 and the SLVT share from 5.9% to 8.1% between the first and the closed
  layout, on the new placement. Both are inside their limits. The north inputs' slack fell from +84.3 to
  +42.4 ps at the fast grade with the same placement change.
- The first layout's hand-off and earlier releases' scan SDCs were written while OpenSTA passed no edge
  through a clock gate whose test enable is held at 1, so they name other reference pins than sign-off
  (record "Hand-off grades: the views of both speed grades"). Release 1.4's hand-off times scan mode
  through the gates. The earlier releases' files were not checked again.
- The bench list's time in the sign-off runs stays near the 40 s guideline and moves with the machine's
  load by about a quarter, so its margin is not assured.
- Four mutants survive the sign-off draw (27 of 30 caught, 19 of 20 in control logic, bars 85% and 70%),
  numbered 9, 10, 21 and 93. None shows a behaviour that the specification states at the ports (record
  "Bench grades: the testbench at 0.8 ns and 0.72727 ns", section "Mutants and coverage"). Mutant 10 would
  need the specification to fix the latency of a counted loss of bonding at a lane reset.
- The receive rate over the 800 ns loop is counted over 8,000 cycles, a whole number of loops only at
  0.8 ns. The fast grade reads 29.57 Gb/s against 30.7 Gb/s derived.
- The sustained workload's ACKs return after 721 ns on average at the fast grade, within the 771 ns that
  the replay buffer covers, so only the rates run shows the slower mean spacing at 800 ns.
- A spare flop that holds function stays off the scan chains, so its stuck-at faults and the logic behind
  it are not covered by scan. The CI early check and the hand-off read-back expect every spare flop to be
  unclocked, so a fix that clocks one must change them.
- The SRAMs' clock pins take about 20 of the 75.6 mW in the model, which charges every clock edge whatever
  the chip enable does. They are not gated, since a real memory gates its clock on its chip enable
  (record "Power 01: where release 1.1's power goes").
- The scan chains follow this layout's clock tree, so pattern sets of earlier releases do not fit.
- The timing models cover func mode only. Scan shift is timed flat.
- The hold ECO inside ``make signoff`` runs the sign-off command's slack check (of the fast grade's
  configuration) on the routed layout and reads its constraints and parasitics, so the layout step needs
  the sign-off command (record "Hold ECO timer against sign-off").
- Sign-off's rtl check rests 183 compare points on random cycles rather than a proof.
- The run one word beyond the tolerated skew (skew_beyond) and the long ppm runs run outside CI, since the
  sign-off bench list holds at most 12 runs. They run in ``make handoff``, ``make ppm-runs`` and
  ``make bench-long``.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 changed in metal alone (ECO 2). Counter 9 counts only DLLPs whose CRC fails,
and the ID reads 0x5D111301. It was signed off from a fresh clone of commit a527cce, and its last commit is
0505713 (later commits there changed documents only). ``make signoff`` gave SIGNOFF PASS for release 1.3's
layout and for ECO 2's, ``make handoff`` found its abstract identical to release 1.3's, and the release run
gave SIGNOFF PASS (records "Release 1.3.1" and "ECO 2: reserved DLLP types, metal-only (release 1.3.1)").

To rebuild it, check out 0505713 and run ``make signoff`` and ``make handoff``. That commit holds ECO 2's
patches in eco/, its configuration and its change section, and builds release 1.3's layout before the
metal-only change.

The metal-only trial that came before ECO 2 (record "Metal-only trial on release 1.3's base layers") still
runs with ``make metal-trial`` on a routed layout, in about 3 min. It makes an AND from spares and two spare
flops on clock leaves on a copy in build/metal-trial, times the changed nets and the flops' leaves at SS and
FF, and runs sign-off's frozen check of base layers, pins and outline. ``METAL_LAYOUT`` names another
layout's folder.

Release 1.3
-----------

Release 1.3 is commit d432e25 (record "Release 1.3"): spare cells and a metal-programmable revision field on
release 1.2's function. It gave SIGNOFF PASS from a fresh clone and in its release run.
``make spares-picture`` draws a final layout with its spare cells.

To rebuild it, check out d432e25 and run ``make signoff`` and ``make handoff``. Release 1.3.1's commit
0505713 also builds and signs off release 1.3's layout before ECO 2.

Release 1.2
-----------

Release 1.2 is commit 4c539d5 (record "Release 1.2"), the power and area recovery of record "Power 02:
release 1.2, power and area recovery" with release 1.1's function. It gave SIGNOFF PASS from a fresh clone
and in its release run at commit 37580eb, with the same layout sources.

To rebuild it, check out 4c539d5 and run ``make signoff`` and ``make handoff`` there. That commit holds
release 1.2's configuration and goals, and compares its hand-off with release 1.1's tables.

Release 1.1
-----------

Release 1.1 is commit cfc5059 (record "Release 1.1"): release 1.0's routed layout with ECO 1, the four
skip-word counters. It gave SIGNOFF PASS from a fresh clone and in its release run.

To rebuild it, check out cfc5059 and run ``make signoff`` and ``make handoff`` there. That commit still
holds the ECO's patches, script and configuration, which the later sources no longer need.

Release 1.0
-----------

Release 1.0 is commit 38602b3 (record "Release 1.0"). To rebuild it, check out that commit and run
``make signoff`` and ``make handoff``.

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - rtl/
     - SystemVerilog, one module a file, with silistra_dll.sv as the top
   * - model/
     - reference model for the bench, the SRAM's behavioural model, Murphi protocol models
   * - tb/
     - the top-level testbench and the four-state reset bench
   * - constraints/
     - SDC for the functional and scan-shift modes, both grades
   * - flow/
     - flow settings and hooks (floorplan, pins, power grid, scan, spares, clock tree, repair, hold ECO, the
       metal-only ECO scripts), config.mk for release 1.4's layout and config_deep.mk for the derivative's
   * - eco/
     - release 1.4.1's changes to release 1.4's sources, as patches
   * - scripts/
     - the project's own checks, the power report, the ppm runs, layout pictures and report excerpts
   * - handoff/
     - scripts that build and read back the hand-off views, and the pin and arc tables of releases 1.1 to
       1.4
   * - tests/faults/
     - deliberate faults that the project's own checks and the bench must catch
   * - signoff/
     - the sign-off configurations of the standard and fast grades, of release 1.4.1, of the deep-buffer
       derivative and of the metal-only trial, the rules the layouts share, the locked limits, and the
       pending list
   * - doc/
     - specification, interface notes, integration notes, design review, release history
   * - runs/
     - run table and records
   * - tools/
     - everything that names the team's tools
