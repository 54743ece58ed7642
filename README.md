# Silistra-DLL

Silistra-DLL is the two-lane receive alignment and tunneled PCIe data-link layer of a USB4-class dock
bridge's upstream port. It takes two 32-bit lanes, each on its own recovered clock, aligns and bonds them
into one 64-bit stream on the 1.25 GHz core clock, and runs the data-link layer on it: tunnel-frame
parsing, LCRC and sequence checks, a 4 KB receive buffer, ACK/NAK, an 8 KB replay buffer, flow-control
credits, and striping back onto two lanes. A 64-bit stream of other paths' frames leaves to the router,
and an AHB-Lite port holds the configuration and error counters. It is built flat on ASAP7 with six
fakeram_256x64 SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.3, without supplies and fill: the SRAM row on
the south edge (the receive buffer pair west of centre, the replay buffer's two pairs east of it), lane 0's
fence in the south-west corner, lane 1's with the register interface in the south-east, and the deskew and
bonding fence at the centre of the logic band. The die is 318.60 x 82.89 um and the core 314.28 x 78.57 um.

## Targets and results

Release 1.3.1 is release 1.3 changed in metal alone (ECO 2): error counter 9 counts only DLLPs whose CRC
fails, and a DLLP of a reserved type with a good CRC is discarded uncounted. The ID reads 0x5D111301. Every
cell, the pins and the outline are release 1.3's, and six metal and via masks change (runs/eco2.rst). Its
figures come from the sign-off run with `--record` of the working build at commit a527cce and its own
checks and power report, which the fresh-clone release runs at commit a527cce found again
(runs/release-1.3.1.rst). Release 1.3's come from its release runs at commits 9cf01d7 and 255a9e2
(runs/release-1.3.rst).

| Target | Limit or goal | Release 1.3.1 | Release 1.3 | From |
|---|---|---|---|---|
| Throughput, 256-byte writes at the lane outputs and at tl_rx | at most 36 cycles | 36, 36 | 36, 36 | bench run workload |
| Acknowledge latency (ack_cycles) | at most 28 cycles | 21 | 21 | bench run ack_latency |
| No lost or reordered data at +300 and -300 ppm with 19.2 ns of skew | pass | pass, patched RTL and final netlist, release 1.3's counts | pass, RTL and final netlist | ppm runs of `make handoff` |
| Counter 9 (0x064) | specification | DLLPs whose CRC fails | also reserved types with a good CRC | bench runs framing, rx_link, ahb |
| ID register | a value of its own | 0x5D111301 | 0x5D111300 | bench run ahb |
| Setup, func SS / TT / FF | met; goal +20 ps | +54.1 / +169.2 / +227.2 ps | +54.1 / +169.2 / +227.2 ps | sign-off slack |
| Setup, scan SS / TT / FF | met | +176.7 / +337.6 / +422.9 ps | +176.7 / +337.6 / +422.9 ps | sign-off slack |
| Hold, both modes, FF / SS / TT | met; goal +3 ps | +5.8 / +16.7 / +10.0 ps | +5.8 / +16.7 / +10.0 ps | sign-off slack |
| Hold into u_rx_dll.dllp_error, FF | met, no hold buffer added | +33.4 ps | +29.9 ps | `make eco-paths` |
| Power on the workload, TT (estimate) | goal at most 75.5 mW | 75.0 mW | 75.0 mW | sign-off power |
| Cell area | goal at most 9,700 um2 | 9,580.3 um2 | 9,580.3 um2 | sign-off placement |
| Cells moved, resized | goal 0, 0 | 0, 0 | | sign-off frozen |
| Nets rerouted | goal at most 3 | 3 | | sign-off frozen |
| Cells added, removed (frozen check's count) | no goal: spares that gain a connection count as added | 2, 1 | | sign-off frozen |
| Base layers, pins, outline against release 1.3 | unchanged | unchanged | | sign-off frozen |
| Masks changed against release 1.3 | metal and vias only | M2, V1, V2, M3, V3, M4 | | `make mask-list` |
| Abstract and timing models against release 1.3 | outline and all 488 pins identical | identical; no arc moved over 2 ps | | `make handoff` |
| Spare cells used, free | | 2 used (a TIELO in the west band, revision bit 0's TIEHI), 652 free | 654 free | floorplan check |
| Hold buffers | goal at most 1,000 | 848 | 848 | `make power-report` |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 55.0 ps, 292.1 ps | 55.0 ps, 292.1 ps | scripts/clock_report.tcl |
| rx_clk0 / rx_clk1 skew and insertion, SS | 80 ps, 350 ps | 8.3 / 13.4 ps, 140.9 / 157.2 ps | the same | scripts/clock_report.tcl |
| hclk skew and insertion, SS | 80 ps, 350 ps | 2.6 ps, 63.2 ps | 2.6 ps, 63.2 ps | scripts/clock_report.tcl |
| Lane-end insertion (planned) | 280 ps | 251.8 ps | 251.8 ps | scripts/clock_report.tcl |
| Gray buses, worst datapath and spread, SS | 640 ps, 200 ps | 137.6 ps, 35.6 ps | 137.6 ps, 35.6 ps | scripts/gray_report.tcl |
| SLVT share of cells | at most 25% | 4.9% | 4.9% | scripts/vt_share.py |
| Static IR drop per rail, 5 mW a SRAM (estimate) | at most 3% | 2.36% | 2.36% | sign-off ir |
| Global-routing overflow | 0, no edge over capacity | 0 on the rerouted nets | 0 | scripts/check_grt.py |
| Region density, spares counted | every region 35% to 55%, lane-end fences at most 53% | 47.7% to 53.0%, fences 51.5% and 51.3% | the same | scripts/check_floorplan.py |
| Coverage, lines and branches | 90% | 99.35%, 98.82% | 99.35%, 98.82% | sign-off coverage |
| Mutants caught | 85%, 70% in control | 90%, 95% | 90%, 95% | sign-off mutants |
| Metal-only trial | frozen check of base layers, pins and outline | | pass, 11 nets rerouted, with two spare flops clocked | `make metal-trial` |

Throughput and latency rest on the project's behavioural model of the SRAM, and power, IR drop and the
timing of paths through the SRAMs on its typical-only views; those figures are estimates.

## Release 1.3.1

Release 1.3.1 is signed off from a fresh clone of commit a527cce (runs/release-1.3.1.rst): `make signoff`
gave SIGNOFF PASS for release 1.3's layout (30 checks, goals 8 of 8, faults 7 of 7, record 22 of 22) and
for ECO 2's (31 checks: frozen 3 of 3 with base layers, pins and outline unchanged, goals 11 of 11, faults
2 of 2, record 22 of 22), with every own check passing on both; `make handoff` built and read back both
releases' views and found release 1.3.1's abstract identical to release 1.3's and no arc moved by more
than 2 ps; and `signoff run signoff/silistra_dll_eco2.toml --release` gave SIGNOFF PASS with both
fault rows. CI passed 6 of 6 steps on a clean clone in 8 min 11 s.

The change holds one input of the AO32 that drives u_rx_dll.dllp_error's D pin at 0, from the spare TIELO
of the nearest group (16.6 um away in the west logic band): its other term is already "DLLP valid and CRC
failed", so no gate is needed. Revision bit 0 moves to the spare TIEHI beside its tie. Three nets are
routed again; no cell is added, moved, resized or removed, and no hold buffer is added. The RTL, model and
bench changes are patches in eco/ that `make eco-src` applies to a copy in build/eco2/src, the change is
the change section of flow/metal_eco.tcl, and signoff/silistra_dll_eco2.toml signs it off with release 1.3's
limits, a [frozen] table against release 1.3's routed DEF and its own goals. The chip team needs new M2,
V1, V2, M3, V3 and M4 masks (integration notes, section "Release 1.3.1").

![ECO 2's changed region](doc/images/eco2.png)

The picture shows the changed region of release 1.3.1: the used spares framed red (left, the TIELO in the
west band; right, revision bit 0's TIEHI in lane 1's fence), the AO32, the register and the flow-control
register framed blue, and the rerouted wires by layer (M2 blue, M3 cyan, M4 orange).

To rebuild release 1.3.1, run `make signoff` and `make handoff` at the commit named above: `make signoff`
builds release 1.3's layout and then ECO 2 on a copy of it.

## Release 1.3

Release 1.3 is commit d432e25 (runs/release-1.3.rst): spare cells and a metal-programmable revision field
on release 1.2's function. It gave SIGNOFF PASS from a fresh clone and in its release run. Its layout
sources, configuration and goals are unchanged at later commits, so `make signoff` there still builds and
signs off release 1.3's layout before ECO 2; to rebuild it alone, check out d432e25 and run `make signoff`
and `make handoff`.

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

Release 1.3.1 is signed off, with its goals met: SIGNOFF PASS for release 1.3's layout and for ECO 2's
from one fresh-clone `make signoff` (the frozen check of base layers, pins and outline included), the
project's own checks pass on both layouts (clock insertion and skew, Gray buses, SLVT share, four-state
reset on the RTL and the final netlist, scan shift through all 16 chains, floorplan with the spares used
and free, global-route overflow, at most 1,000 hold buffers), and the hand-off of release 1.3.1 is built
and read back with release 1.3's abstract. Nothing stands in signoff/pending. Releases 1.3, 1.2, 1.1 and 1.0
stay signed off at their commits.

Closed with release 1.3.1: counter 9 no longer counts reserved DLLP types; the first metal-only fix is built
from spares and signed off in full; the metal-only trial clocks two spare flops on their registers' leaves
(runs/metal-trial.rst).

Open:

- Four mutants survive the sign-off draw (27 of 30 caught, 19 of 20 in control logic, bars 85% and 70%):
  9, 10, 21 and 93, which show no specified behaviour at the ports (runs/eco1.rst). The specification does
  not say what a DLLP of a known type with non-zero reserved body bits does, so the bench does not send one.
- Release 1.3.1's bench list took 40 s in the working build and 44 s and 46 s in the fresh-clone runs,
  over sign-off's 40 s guideline, since the ahb run saturates counter 9 with 65,536 DLLPs (about 4.6 s).
  Sign-off passes and notes it; gate simulation and the mutation check take longer.
- No frame of the bench pairs a reserved DLLP with an ACK or NAK; the pairs are with UpdateFC, and the
  replay count shows that no reserved DLLP is taken as an ACK.
- A spare flop that holds function stays off the scan chains, so its stuck-at faults and the logic behind
  it are not covered by scan. The CI early check and the hand-off read-back expect every spare flop to be
  unclocked, so a fix that clocks one must change them.
- The SRAMs' clock pins take 20.2 of the 75.0 mW in the model, which charges every clock edge whatever the
  chip enable does. They are not gated, since a real memory gates its clock on its chip enable
  (runs/power-01.rst). Power-recovery sizing was left out in release 1.2 (runs/power-02.rst).
- The scan chains follow release 1.3's clock tree, so pattern sets written for release 1.2 do not fit
  releases 1.3 and 1.3.1. The chains keep their ports and lengths, and the spare flops are on no chain.
- In scan mode, OpenSTA leaves the registers behind clock gates untimed, because it passes no edge through
  a clock gate whose test enable is held at 1; sign-off times them. The integration notes say how to time
  shift mode in OpenSTA.
- The hold ECO inside `make signoff` runs the sign-off command's slack check on the routed layout and
  reads its constraints and parasitics, so the layout step needs the sign-off command. It reads the XOR
  cells' arcs from the slow libraries at both corners, up to 5.8 ps more hold than sign-off at FF on ends
  with over 60 ps (runs/hold-eco-timer.rst).
- Sign-off's rtl check rests 200 of 50,688 compare points on 20,000 random cycles rather than a proof.
- The timing models of release 1.3 moved against release 1.2's by up to 230 ps at SS (integration notes,
  section "Release 1.3"); release 1.3.1's match release 1.3's within 2 ps.
- The frozen check counts 2 cells added and 1 removed for release 1.3.1 where none were, since its netlists
  leave out cells with no connected pin; it has no goal on them.
- The incremental global route's congestion table counts only the rerouted nets, so the own global-route
  check on release 1.3.1 judges those alone; release 1.3's full table had no edge over capacity.
- The run one word beyond the tolerated skew (skew_beyond) and the long ppm runs run outside CI, since the
  sign-off bench list holds at most 12 runs; they run in `make ppm-runs` and `make handoff`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the lock, design and
bench checks of release 1.3.1's configuration on the patched copy, the flow through global placement, the equivalence of the placed netlist with the RTL, the sign-off command's early constraint
checks on the placed design, and the floorplan and scan check, in about 8 minutes. `make model` runs the
protocol models (installs rumur).

| Target | What it does | Time on eight threads |
|---|---|---|
| `make signoff` | synthesis, release 1.3's layout to GDS with the hold ECO, the sign-off command, the clock report, the own checks and the power report (fails above 1,000 hold buffers); then release 1.3.1: the patched copy, its synthesis, the metal-only change on a copy of the layout, equivalence, sign-off, the changed paths' timing, the own checks and the power report | 47 min |
| `make handoff` | after `make signoff`: every view of both releases into build/handoff and build/handoff-eco2, read back, the abstracts and timing models compared with the previous release's (1.2, then 1.3), the ppm runs on the RTL and the shipped netlist, a manifest each | 17 min |
| `make mask-list`, `make liberty-changes` | after `make handoff`: the GDS layers that differ between the two releases; the arc-change lists of the integration notes | 3 min |
| `make power-report` | power by group, unit and register group from a sign-off run's power check | 3 min |
| `make ppm-runs`, `make bench-long` | the long ppm runs and skew_beyond on the RTL and the final netlist, a bench run outside CI | |
| `make picture`, `make spares-picture`, `make eco-picture`, `make maps` | the routed layout, the layout with its spare cells, ECO 2's changed region, the placement and congestion maps | |
| `make metal-trial` | after a routed layout: the trial's metal-only change (an AND from spares and two spare flops on clock leaves) on a copy in build/metal-trial, the changed nets' slack and the flops' leaves at SS and FF, and sign-off's frozen check of base layers, pins and outline (runs/metal-trial.rst); `METAL_LAYOUT` names another layout's folder | 2 min |

A release is the two steps above from a fresh clone, then `signoff run signoff/silistra_dll_eco2.toml --release`
(release 1.3.1's configuration).
doc/integration.rst describes the views.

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
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, spares, clock tree, repair, hold ECO, the metal-only ECO recipe |
| scripts/ | the project's own checks, the power report, the ppm runs, layout pictures and report excerpts |
| handoff/ | scripts that build and read back the hand-off views, and the pin and arc tables of releases 1.1 to 1.3 |
| eco/ | release 1.3.1's RTL, model and bench changes as patches on release 1.3's sources |
| tests/faults/ | deliberate faults that the project's own checks and the bench must catch |
| signoff/ | the sign-off configurations of release 1.3 and of release 1.3.1 (ECO 2), the metal-only trial's, and the locked limits |
| doc/ | specification, interface notes, integration notes, design review |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
