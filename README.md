# Silistra-DLL

Silistra-DLL is the two-lane receive alignment and tunneled PCIe data-link layer of a USB4-class dock
bridge's upstream port. It takes two 32-bit lanes, each on its own recovered clock, aligns and bonds them
into one 64-bit stream on the 1.25 GHz core clock, and runs the data-link layer on it: tunnel-frame
parsing, LCRC and sequence checks, a 4 KB receive buffer, ACK/NAK, an 8 KB replay buffer, flow-control
credits, and striping back onto two lanes. A 64-bit stream of other paths' frames leaves to the router,
and an AHB-Lite port holds the configuration and error counters. It is built flat on ASAP7 with six
fakeram_256x64 SRAMs. From release 1.4 one layout is sold in two speed grades: the standard grade at
1.25 GHz and the fast grade at 1.375 GHz (core_clk 0.72727 ns). A deep-buffer derivative for a 1.6 us
acknowledge round trip (16 KB replay buffer, 8 KB receive buffer, twelve SRAMs) is in progress from the same
sources and is not yet signed off as a release (section "Deep-buffer derivative").

![Routed layout](doc/images/routed.png)

The picture is release 1.4's routed layout (runs/release-1.4.rst), without supplies and fill: the SRAM row
on the south edge (the receive buffer pair west of centre, the replay buffer's two pairs east of it), lane
0's fence in the south-west corner, lane 1's with the register interface in the south-east, and the deskew
and bonding fence at the centre of the logic band. The die is 318.60 x 82.89 um and the core 314.28 x
78.57 um, as in release 1.3.

## Targets and results

Main is release 1.4: release 1.3.1's function (ID 0x5D111400) in one layout, closed at the fast grade and
signed off at both grades. The figures come from `make signoff` on a fresh clone of commit 785c682
(run release-1.4), whose layout is identical to the working build's, and from the record runs, own checks,
power reports and profiles of that layout at the same sources (run release-1.4-record, runs/release-1.4.rst).
Release 1.3.1's signed-off figures are beside them (runs/release-1.3.1.rst).

| Target | Limit or goal | Release 1.4, standard grade | Release 1.4, fast grade | Release 1.3.1 | From |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks, goals 8 of 8, faults 9 of 9 | PASS, 28 checks, goals 11 of 11 | PASS | sign-off, runs release-1.4 and release-1.4-record |
| Clock periods (core_clk, rx_clk0 and rx_clk1 at +300 ppm) | standard 0.8 ns, fast 0.72727 ns | 0.8, 0.79976 ns | 0.72727, 0.72705 ns | 0.8, 0.79976 ns | sign-off period figures |
| Throughput, 256-byte writes at the lane outputs and at tl_rx, median | at most 36 cycles | 36, 36 | 36, 36 | 36, 36 | bench run workload |
| The same, mean | printed beside the median | 36.75, 36.57 | 36.74, 36.57 | not printed | bench run workload |
| 256-byte writes with every ACK 800 ns after its TLP, median and mean | plan: 36, and a mean of 37.3 to 38 in the fast grade | 36, 36.07 | 36, 37.32 | not measured | bench run rates |
| Acknowledge latency (ack_cycles) | at most 28 cycles | 21 (16.8 ns) | 21 (15.3 ns) | 21 | bench run ack_latency |
| No lost or reordered data at +300 and -300 ppm at the tolerated skew | pass | pass at 19.2 ns, RTL and shipped netlist | pass at 17.45 ns, the same | pass, final netlist | make handoff (run release-1.4-handoff) |
| Counter 9 (0x064), ID register | specification | DLLPs whose CRC fails; 0x5D111400 | the same | the same; 0x5D111301 | bench runs framing, ahb |
| Setup, func SS / TT / FF | met; goal +20 ps standard, +10 ps fast | +101.0 / +185.6 / +233.3 ps | +28.3 / +112.8 / +160.6 ps | +54.1 / +169.2 / +227.2 ps | sign-off slack |
| Setup, scan SS / TT / FF | met | +204.1 / +353.8 / +432.8 ps | the same | +176.7 / +337.6 / +422.9 ps | sign-off slack |
| Hold, both modes, FF / SS / TT | met; goal +3 ps | +5.6 / +19.8 / +12.3 ps | the same | +5.8 / +16.7 / +10.0 ps | sign-off slack |
| Port registers from their clock's mean arrival, every corner | max(5% of the period, 30 ps): 40 ps standard, 36.4 ps fast | within 20.2 ps (tx registers 5.8 to 20.2 ps early at SS) | the same | pass | sign-off clocks, make port-arrivals |
| Port buffers | a buffer at each port that switches | pass | pass | pass | sign-off electrical |
| Power on the workload, TT (estimate) | goal 76.5 mW standard, 84.5 mW fast | 75.57 mW | 79.90 mW | 75.0 mW | sign-off power |
| Cell area | goal at most 9,900 um2 | 9,651.2 um2 | the same | 9,580.3 um2 | sign-off placement |
| Hold buffers | goal at most 1,000 | 719 | the same | 848 | make power-report |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 43.6 ps, 212.9 to 293.4 ps | the same | 55.0 ps, 292.1 ps | scripts/clock_report.tcl |
| Lane end and tx outputs' slack, SS | tx outputs at least the setup goal | 267.1 ps, +101.0 ps | 267.1 ps, +28.3 ps | 251.8 ps | scripts/clock_report.tcl, sign-off slack |
| rx_clk0 / rx_clk1 skew and insertion, SS | 80 ps, 350 ps | 10.2 / 14.3 ps, 153.1 / 171.8 ps | the same | 8.3 / 13.4 ps, 140.9 / 157.2 ps | scripts/clock_report.tcl |
| hclk skew and insertion, SS | 80 ps, 350 ps | 3.0 ps, 64.4 ps | the same | 2.6 ps, 63.2 ps | scripts/clock_report.tcl |
| Gray buses, worst datapath and spread, SS | 640 ps, 200 ps | 150.1 ps, 42.9 ps | the same | 137.6 ps, 35.6 ps | scripts/gray_report.tcl |
| SLVT share of cells | at most 25% | 8.1% | the same | 4.9% | scripts/vt_share.py |
| Static IR drop per rail, 5 mW a SRAM (estimate) | at most 3% | 1.84% | 2.02% | 2.36% | sign-off ir |
| Global-routing overflow | 0, no edge over capacity | 0 | the same | 0 | scripts/check_grt.py |
| Region density, spares counted | every region 35% to 55%, lane-end fences at most 53% | 48.3% to 53.4%, fences 52.8% and 51.8% | the same | 47.7% to 53.0% | scripts/check_floorplan.py |
| Abstract against release 1.3 | outline and all 488 pins identical | identical | the same | identical | make handoff |
| Timing models of the two grades | one set where every arc agrees within 0.5 ps | one set for both grades | the same | - | make handoff |
| Scan chains | 16, core_clk chains 1,100 to 1,250 flops and balanced | 13 of 1,173 or 1,174, lanes 621, hclk 64; all 16 shift | the same | the same lengths | scripts/check_floorplan.py, scripts/scan_shift |
| Coverage, lines and branches | 90% | 99.35%, 98.82% | the same | 99.35%, 98.82% | sign-off coverage |
| Mutants caught | 85%, 70% in control | 90%, 95% | 90%, 95% | 90%, 95% | sign-off mutants |
| Bench list, simulation time | guideline 40 s | 32.8 s (37.3 s in the record run) | 33.1 s (30.8 s) | 40 to 46 s | sign-off bench |

Throughput and latency rest on the project's behavioural model of the SRAM, and power, IR drop and the
timing of paths through the SRAMs on its typical-only views; those figures are estimates.

## Deep-buffer derivative (release 1.5, in progress)

The derivative serves a dock behind another dock, where ACKs and credit updates return up to 1.6 us after a
TLP. The top-level parameter `DEEP_BUFFERS`, which design_deep.json sets by a define, doubles every buffer
that covers that round trip: a 16 KB replay buffer in eight SRAMs, a 256-entry replay index, an 8 KB receive
buffer in two SRAM pairs, credits 24/384, 8/8 and 8/80, REPLAY_TIMEOUT 4,096 and the ID 0x5D121500. Its
default of 0 elaborates release 1.4, whose synthesized netlist keeps its checksum. The derivative is laid out
at the standard grade in build/deep from the same scripts (`make deep-layout`, flow/config_deep.mk) and signed
off with signoff/silistra_dll_deep.toml. The specification is the plan's section "Deep-buffer derivative" and
the interface notes' section of the same name.

![Derivative's routed layout](doc/images/deep-routed.png)

Its RTL is frozen at e6d73e9 and its outline fixed at a die of 380.16 x 98.28 um (37,362 um2) and a core of
375.84 x 93.96 um. The first full pass (run deep-01, runs/deep-01.rst) gave SIGNOFF PASS; its figures are
first figures for the closure that follows, not a release. `make signoff` on a fresh clone of f6b8363
rebuilt the same layout, with the same checksums and figures, and gave SIGNOFF PASS for it and for both of
release 1.4's grades, whose layout kept release 1.4's checksums; it ends with rc 2 on the derivative's
global-route check, which is pending (runs/deep-01.rst, section "Fresh-clone make signoff"):

| Target | Limit or goal | Derivative, run deep-01 | From |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks, goals 11 of 11 | sign-off |
| 256-byte writes, every ACK 1.6 us after its TLP, median and mean | at most 36 and 36.5 cycles | 36, 36.07 (release 1.4's configuration: 36, 68.08) | bench run rates |
| 64-byte writes at 1.6 us, mean | at most 12 cycles | 11.53 (release 1.4's configuration: 20.51) | bench run rates |
| Receive rate over whole 1.6 us credit loops | at least 30 Gb/s | 30.72 Gb/s (release 1.4's configuration: 15.36) | bench run rates |
| Acknowledge latency (ack_cycles) | at most 28 cycles | 21 | bench run ack_latency |
| Setup, func SS / TT / FF | met; goal +20 ps | +62.1 / +158.6 / +212.0 ps | sign-off slack |
| Hold, both modes, FF / SS / TT | met; goal +3 ps | +5.6 / +17.2 / +11.4 ps | sign-off slack |
| Power on the workload, TT (estimate) | goal 133 mW | 130.76 mW | sign-off power |
| Static IR drop, 5 mW a SRAM (estimate) | at most 3% | 1.44% | sign-off ir |
| Cell area; synthesized cells | goal 11,780 um2 | 11,448 um2; 42,895 | sign-off |
| core_clk skew, insertion and lane end, SS | 80 ps, 330 ps, 300 ps | 48.4 ps, 233.5 to 320.5 ps, 294.3 ps | scripts/clock_report.tcl |
| Hold buffers | at most 1,300 for the derivative | 1,061 | make deep-power-report |
| SLVT share | at most 25% | 5.9% | scripts/vt_share.py |
| Scan chains | 16, core chains 1,350 to 1,500 | 13 of 1,416 or 1,417, lanes 621, hclk 64; all 16 shift | scripts/check_floorplan.py, scripts/scan_shift |
| Global-routing overflow | 0 | 4 M6 edges, one track each (pending) | scripts/check_grt.py |
| Coverage; mutants | 90%; 85% and 70% | 99.36% and 98.67%; 27 of 30 and 19 of 20 | sign-off |

The testbench for the derivative is recorded in runs/bench-deep.rst. Its size checks found that a replay
buffer left exactly full overfills. The derivative's RTL refuses a TLP there, and release 1.4 keeps the
fault as an erratum (interface notes, "Transmit").

## Release 1.4

Release 1.4 is commit 8b0f7a2 (runs/release-1.4.rst). `make signoff` on a fresh clone of commit 785c682 gave
SIGNOFF PASS for both grades; the commits from there to 8b0f7a2 changed the hand-off, documents and one
comment. On that clone, updated to 8b0f7a2, `make handoff` built and read back the views of both grades and
the release runs (`signoff run CONFIG --release`) passed. Later commits add records and documents only. To
rebuild it, check out 8b0f7a2 and run `make signoff` and then `make handoff`.

- rtl/, model/ and tb/ hold release 1.3.1's function, so counter 9 counts only DLLPs whose CRC fails, and
  the revision ties give 0x1400 (ID 0x5D111400).
- The constraints take the grade from SPEED_GRADE (standard unless set). signoff/silistra_dll.toml signs
  off the standard grade with design.json, and signoff/silistra_dll_fast.toml the fast grade with
  design_fast.json, on the same layout files.
- Synthesis and the layout run at the fast grade (LAYOUT_GRADE in the Makefile), from release 1.3's
  floorplan, fences, spare groups and revision pairs. The reset port buffers are held from before
  global placement, the clock taps are trimmed by size and each SRAM clock buffer sits at the level and
  size nearest the registers' mean arrival (runs/release-1.4.rst).
- The hand-off ships one SDC for each grade, mode and corner, with the grade fixed, and one set of timing
  models for both grades (doc/integration.rst, section "Release 1.4 (two speed grades)").
- Erratum: when TLPs of mixed sizes leave exactly 34 words of the replay buffer free, the buffer fills, then
  takes one more TLP over the oldest held one, and a later replay sends wrong data with a good LCRC. 256-byte
  writes alone never meet it. Release 1.4's netlist stays as signed off; the derivative has the fix.

## Release 1.3.1

Release 1.3.1 is release 1.3 changed in metal alone (ECO 2): counter 9 counts only DLLPs whose CRC fails,
and the ID reads 0x5D111301. It was signed off from a fresh clone of commit a527cce, and its last commit is
0505713 (later commits there changed documents only): `make signoff` gave SIGNOFF PASS for release 1.3's
layout and for ECO 2's, `make handoff` found its abstract identical to release 1.3's, and the release run
gave SIGNOFF PASS (runs/release-1.3.1.rst, runs/eco2.rst). To rebuild it, check out 0505713 and run
`make signoff` and `make handoff`: that commit holds ECO 2's patches in eco/, its configuration and its
change section, and builds release 1.3's layout before the metal-only change.


## Release 1.3

Release 1.3 is commit d432e25 (runs/release-1.3.rst): spare cells and a metal-programmable revision field
on release 1.2's function. It gave SIGNOFF PASS from a fresh clone and in its release run. To rebuild it,
check out d432e25 and run `make signoff` and `make handoff`; release 1.3.1's commit 0505713 also builds and
signs off release 1.3's layout before ECO 2.

## Release 1.2

Release 1.2 is commit 4c539d5 (runs/release-1.2.rst), the power and area recovery of runs/power-02.rst with
release 1.1's function. It gave SIGNOFF PASS from a fresh clone and in its release run at commit 37580eb,
with the same layout sources. To rebuild it, check out 4c539d5 and run `make signoff` and `make handoff`
there; that commit holds release 1.2's configuration and goals, and compares its hand-off with release
1.1's tables.

## Release 1.1

Release 1.1 is commit cfc5059 (runs/release-1.1.rst): release 1.0's routed layout with ECO 1, the four
skip-word counters. It gave SIGNOFF PASS from a fresh clone and in its release run. To rebuild it, check out
cfc5059 and run `make signoff` and `make handoff` there: that commit still holds the ECO's patches, script
and configuration, which the later sources no longer need.

## Release 1.0

Release 1.0 is commit 38602b3 (runs/release-1.0.rst). Check out that commit and run `make signoff` and
`make handoff` to rebuild it.

## Status

Release 1.4 is signed off at both grades (section "Release 1.4"): SIGNOFF PASS for signoff/silistra_dll.toml
and signoff/silistra_dll_fast.toml from one fresh-clone `make signoff`, the own checks passing, and the
hand-off of both grades built and read back. Releases 1.3.1, 1.3, 1.2, 1.1 and 1.0 stay signed off at their
commits. Release 1.4's configurations keep no open item.

The deep-buffer derivative is in progress and not signed off as a release: its first full pass gave SIGNOFF
PASS (run deep-01), and its closure, hand-off and release follow. Open for it:

- Global routing leaves four M6 edges one track over their derated capacity at the SRAM row's pin edges,
  where the replay read multiplexer crosses the eight banks (signoff/pending). Detailed routing is clean.
- Placement read -82.9 ps on the replay bank select and -60.6 ps on an error counter before the tree's
  repair, over the 5% aim; repair met both (+92.7 and +139.1 ps routed). The lane ends sit at 294.3 ps
  against the planned 300 ps.
- The hold-buffer limit is 1,300 for the derivative, raised from 1,000 with the first layout's reason (twelve
  SRAMs and longer scan links), and the goals on power and cell area come from its first build.
- `tl_tx_ready` falls a few beats after the replay index fills or the buffer runs out of room: the port's
  input queue takes up to five more beats, which the interface notes do not bound (runs/bench-deep.rst).
- The bench list took 41.0 s in the derivative's --record sign-off run beside other jobs, over the 40 s
  guideline; alone, in the fresh clone's run, it took 30.6 s.
- Its ppm runs, hand-off views and die_area_um2 goal are for the closure.

Open for release 1.4:

- The replay buffer's exactly-full erratum (section "Release 1.4"). Its bench list does not run the size
  checks, so that its logs stay as they were; its tx_replay run with `+size_checks` fails.

- The flow estimates clock wires behind the tree at M6's and M5's figures, but the router used here prices
  clock nets by their routing layers whatever the setting, so only the speed profile and OpenROAD take them.
  The first layout's 70 ps gap between the estimate and the routed tx outputs was the profile's alone.
- Hold buffers rose from 649 to 719 and the SLVT share from 5.9% to 8.1% between the first and the closed
  layout, on the new placement. Both are inside their limits. north inputs' slack fell from +84.3 to +42.4 ps
  at the fast grade with the same placement change.
- The first layout's hand-off and earlier releases' scan SDCs were written while OpenSTA passed no edge
  through a clock gate whose test enable is held at 1, so they name other reference pins than sign-off
  (runs/handoff-grades.rst). Release 1.4's hand-off times scan mode through the gates; the earlier
  releases' files were not checked again.
- The bench list's time in the sign-off runs stays near the 40 s guideline and moves with the machine's load
  by about a quarter, so its margin is not assured.
- Four mutants survive the sign-off draw (27 of 30 caught, 19 of 20 in control logic, bars 85% and 70%):
  9, 10, 21 and 93. None shows a behaviour that the specification states at the ports (runs/bench-grades.rst,
  section "Mutants and coverage"); 10 would need the specification to fix the latency of a counted loss of
  bonding at a lane reset.
- The receive rate over the 800 ns loop is counted over 8,000 cycles, a whole number of loops only at 0.8 ns;
  the fast grade reads 29.57 Gb/s against 30.7 Gb/s derived.
- The sustained workload's ACKs return after 721 ns on average at the fast grade, within the 771 ns that
  the replay buffer covers, so only the rates run shows the slower mean spacing at 800 ns.
- A spare flop that holds function stays off the scan chains, so its stuck-at faults and the logic behind
  it are not covered by scan. The CI early check and the hand-off read-back expect every spare flop to be
  unclocked, so a fix that clocks one must change them.
- The SRAMs' clock pins take about 20 of the 75.6 mW in the model, which charges every clock edge whatever
  the chip enable does. They are not gated, since a real memory gates its clock on its chip enable
  (runs/power-01.rst).
- The scan chains follow this layout's clock tree, so pattern sets of earlier releases do not fit.
- The timing models cover func mode only; scan shift is timed flat.
- The hold ECO inside `make signoff` runs the sign-off command's slack check (of the fast grade's
  configuration) on the routed layout and reads its constraints and parasitics, so the layout step needs the
  sign-off command (runs/hold-eco-timer.rst).
- Sign-off's rtl check rests 183 compare points on random cycles rather than a proof.
- The run one word beyond the tolerated skew (skew_beyond) and the long ppm runs run outside CI, since the
  sign-off bench list holds at most 12 runs; they run in `make handoff`, `make ppm-runs` and `make bench-long`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks of the standard grade, the
lock, design and bench checks of the fast grade, the flow through global placement at the fast grade, the
equivalence of the placed netlist with the RTL, the sign-off command's early constraint checks on the placed
design with the fast grade's configuration, and the floorplan and scan check. It then runs the same for the
deep-buffer derivative: its lock, design and bench checks, its flow through global placement at the standard
grade, equivalence, early checks with its own configuration and the floorplan and scan check. `.ci/run` on a
clean clone of 2543327, with only PATH and an empty HOME and no other job on the machine, passed 11 of 11
steps in 10 min 7 s (13 min 30 s on 97f4157 while a `make signoff` ran beside it).
`make model` runs the protocol models (installs rumur).

Every layout target runs on the derivative with `LAYOUT=deep`, or as `deep-TARGET` (`make deep-layout`,
`make deep-speed-profile`), in build/deep with design_deep.json and flow/config_deep.mk.

| Target | What it does | Time on eight threads |
|---|---|---|
| `make signoff` | synthesis and the layout at the fast grade, to GDS with the hold ECO; the sign-off command with the standard grade's configuration, the clock report, the own checks and the power report (fails above 1,000 hold buffers); then the sign-off command with the fast grade's configuration, the clock and Gray reports at the fast grade and its power report; then the derivative's synthesis, layout, sign-off, clock report, own checks and power report (runs/deep-01.rst) | 74 min 11 s on a fresh clone of f6b8363 (run deep-01 (fresh clone)), ending with rc 2 on the derivative's global-route check, which is pending; 53 min 16 s on a fresh clone of 785c682 before the derivative (synthesis and the layout about 10 min, the standard grade's sign-off 18 min and its reports and own checks 7 min, the fast grade's sign-off 13 min and its reports 6 min) |
| `make speed-profile`, `make port-arrivals` | after `make signoff`: setup slack by class of path at SS in both grades after placement, after the tree and on the routed layout, with the clocks' mean arrivals and the port registers' offsets; the routed layout's port-register arrivals at SS, TT and FF | 5 min each |
| `make handoff` | after `make signoff`: every view of the layout into build/handoff, with the SDC of each grade, mode and corner, read back and held to each grade's sign-off run within 2 ps, the timing models of both grades compared, the abstract and models compared with release 1.3's tables, the ppm runs of both grades on the RTL and the shipped netlist, a manifest | 18 min 43 s on the fresh clone |
| `make power-report` | power by group, unit and register group from a sign-off run's power check | 3 min |
| `make ppm-runs`, `make bench-long` | the long ppm runs and skew_beyond on the RTL and the final netlist, a bench run outside CI | |
| `make picture`, `make spares-picture`, `make maps` | the routed layout, the layout with its spare cells, the placement and congestion maps | |
| `make metal-trial` | after a routed layout: the trial's metal-only change (an AND from spares and two spare flops on clock leaves) on a copy in build/metal-trial, the changed nets' slack and the flops' leaves at SS and FF, and sign-off's frozen check of base layers, pins and outline (runs/metal-trial.rst); `METAL_LAYOUT` names another layout's folder | 3 min |

A release is the two steps above from a fresh clone, then `signoff run CONFIG --release` with each grade's
configuration. doc/integration.rst describes the views and both grades.

The project needs the machine's `signoff` command, the sign-off tool, which judges everything it builds.
Synthesis, place and route, simulation and equivalence use the team's tools, which are named, with their
versions and the steps they run, only in [tools/README.rst](tools/README.rst). The other open tools are
OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; silistra_dll.sv is the top |
| model/ | reference model for the bench, the SRAM's behavioural model, Murphi protocol models |
| tb/ | the top-level testbench and the four-state reset bench |
| constraints/ | SDC for the functional and scan-shift modes, both grades |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, spares, clock tree, repair, hold ECO, the metal-only ECO recipe; config.mk for release 1.4's layout and config_deep.mk for the derivative's |
| scripts/ | the project's own checks, the power report, the ppm runs, layout pictures and report excerpts |
| handoff/ | scripts that build and read back the hand-off views, and the pin and arc tables of releases 1.1 to 1.4 |
| tests/faults/ | deliberate faults that the project's own checks and the bench must catch |
| signoff/ | the sign-off configurations of the standard and fast grades, of the deep-buffer derivative and of the metal-only trial, the rules the layouts share, the locked limits, and the pending list |
| doc/ | specification, interface notes, integration notes, design review |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
