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

Release 1.3 keeps release 1.2's function apart from the ID register, and its bench figures, ports, pins and
outline. It adds 654 spare cells across the floorplan and a revision field written by tie cells, so that
the next fix and the next revision number need metal and vias alone (runs/spares-01.rst). Its figures come
from the sign-off run with `--record` of the working build at commit 7f30045, its own checks and power
report, which the fresh-clone release runs at commits 9cf01d7 and 255a9e2 found again
(runs/release-1.3.rst). Release
1.2's come from its release runs at commit 37580eb (runs/release-1.2.rst).

| Target | Limit or goal | Release 1.3 | Release 1.2 | From |
|---|---|---|---|---|
| Throughput, 256-byte writes at the lane outputs and at tl_rx | at most 36 cycles | 36, 36 | 36, 36 | bench run workload |
| Acknowledge latency (ack_cycles) | at most 28 cycles | 21 | 21 | bench run ack_latency |
| No lost or reordered data at +300 and -300 ppm with 19.2 ns of skew | pass | pass, RTL and final netlist, release 1.2's counts | pass, RTL and final netlist | ppm runs of `make handoff` |
| ID register | a value of its own | 0x5D111300 | 0x5D110001 | bench run ahb |
| Setup, func SS / TT / FF | met; goal +20 ps | +54.1 / +169.2 / +227.2 ps | +42.9 / +165.9 / +221.3 ps | sign-off slack |
| Setup, scan SS / TT / FF | met | +176.7 / +337.6 / +422.9 ps | +185.6 / +340.5 / +425.7 ps | sign-off slack |
| Hold, both modes, FF / SS / TT | met; goal +3 ps | +5.8 / +16.7 / +10.0 ps | +7.8 / +17.5 / +11.2 ps | sign-off slack |
| Power on the workload, TT (estimate) | goal at most 75.5 mW | 75.0 mW | 75.1 mW | sign-off power |
| Cell area | goal at most 9,700 um2 | 9,580.3 um2 | 9,509.6 um2 | sign-off placement |
| Spare cells | 1.5 to 2% of the synthesized cells | 654 (1.75%), 87.4 um2 | none | floorplan check |
| Hold buffers | goal at most 1,000 | 848 | 744 | `make power-report` |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 55.0 ps, 292.1 ps | 55.1 ps, 294.7 ps | scripts/clock_report.tcl |
| rx_clk0 / rx_clk1 skew and insertion, SS | 80 ps, 350 ps | 8.3 / 13.4 ps, 140.9 / 157.2 ps | 9.1 / 14.0 ps, 141.5 / 152.8 ps | scripts/clock_report.tcl |
| hclk skew and insertion, SS | 80 ps, 350 ps | 2.6 ps, 63.2 ps | 2.6 ps, 66.3 ps | scripts/clock_report.tcl |
| Lane-end insertion (planned) | 280 ps | 251.8 ps | 259.2 ps | scripts/clock_report.tcl |
| Gray buses, worst datapath and spread, SS | 640 ps, 200 ps | 137.6 ps, 35.6 ps | 136.8 ps, 31.5 ps | scripts/gray_report.tcl |
| SLVT share of cells | at most 25% | 4.9% | 4.9% | scripts/vt_share.py |
| Static IR drop per rail, 5 mW a SRAM (estimate) | at most 3% | 2.36% | 2.09% | sign-off ir |
| Utilization | 52% at the floorplan | 51.4% at the floorplan, 56.2% routed | 52.3%, 55.9% routed | floorplan check, sign-off placement |
| Global-routing overflow | 0, no edge over capacity | 0 | 0 | scripts/check_grt.py |
| Region density, spares counted | every region 35% to 55%, lane-end fences at most 53% | 47.7% to 53.0%, lane-end fences 51.5% and 51.3% | 47.3% to 53.1%, 52.2% and 52.3% | scripts/check_floorplan.py |
| Synthesized cells | planned 40,000, ceiling 96,000 | 37,304 | 37,298 | sign-off size |
| Coverage, lines and branches | 90% | 99.35%, 98.82% | 99.4%, 98.8% | sign-off coverage |
| Mutants caught | 85%, 70% in control | 90%, 95% | 86.7%, 95% | sign-off mutants |
| Metal-only trial | frozen check of base layers, pins and outline | pass, 6 nets rerouted | | `make metal-trial` |
| Abstract against release 1.2 | outline and all 488 pins identical | identical | | `make handoff` |

Throughput and latency rest on the project's behavioural model of the SRAM, and power, IR drop and the
timing of paths through the SRAMs on its typical-only views; those figures are estimates.

## Release 1.3

Release 1.3 is signed off from a fresh clone: `make signoff` gave SIGNOFF PASS (30 checks, goals 8 of 8,
faults 7 of 7, record 22 of 22) with every own check passing, `signoff run signoff/silistra_dll.toml
--release` gave SIGNOFF PASS with all nine fault rows, and `make handoff` built and read back every view,
found the abstract identical to release 1.2's (outline and all 488 pins) and the timing models with the
same set of arcs, and passed the six ppm runs with release 1.2's counts (runs/release-1.3.rst). The
Liberty arcs that moved by more than 2 ps against release 1.2, 1,551 of 1,864 at SS, are listed for the
chip team in the integration notes, section "Liberty arcs against release 1.2".

The ID register reads 0x5D111300: block number 0x5D11 and revision 0x1300 (major 1, minor 3, metal
revision 0), where releases 1.0 to 1.2 read 0x5D110001. Each of the 16 revision bits comes from a tie cell
with a tie of the other value beside it, so a metal-only fix writes its own revision. 29 groups of 22
spare cells stand in every region, within 34.5 um of every register: gates, scan flops and ties, with
their inputs tied and their outputs open (the plan's section "Spare cells and the revision field"). A
scripted metal-only trial wrote the revision to 0x1301 and built an AND from spares on a copy of the
routed layout, and sign-off's frozen check found base layers, pins and outline unchanged
(runs/metal-trial.rst). The integration notes, section "Release 1.3", say how a metal-only fix uses them.

The bench now sends reserved DLLP types in every receive slot, alone and as either DLLP of a pair, so the
mutation check catches the DLLP-slot mutant that survived release 1.2. The hold ECO times each corner on
sign-off's own constraints, which removed the 3 ps by which it read the tl_tx_data inputs better than
sign-off (runs/hold-eco-timer.rst). It aims at +6 ps, since sign-off picks the inputs' reference pin again
on the changed layout and the new buffers' wires are timed on estimates until routed.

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

Release 1.3 is signed off, with its goals met: SIGNOFF PASS from one fresh-clone `make signoff` and from
the release run, the project's own checks pass on its layout (clock insertion and skew, Gray buses, SLVT
share, four-state reset on the RTL and the final netlist, scan shift through all 16 chains, floorplan and
region densities with the spares counted and held to the plan, no global-route edge over capacity, at
most 1,000 hold buffers), the metal-only trial passes sign-off's frozen check, and the hand-off is built
and read back with release 1.2's abstract. Nothing stands in signoff/pending. Releases 1.2, 1.1 and 1.0
stay signed off at their commits.

Closed with release 1.3: the ID register tells the releases apart and its revision can be written in
metal; spares stand in every region; the bench catches the DLLP-slot mutant; the hold ECO reads the stream
inputs as sign-off does.

Open:

- Four mutants survive the sign-off draw (27 of 30 caught, 19 of 20 in control logic, bars 85% and 70%):
  9, 10, 21 and 93, which show no specified behaviour at the ports (runs/eco1.rst). The specification does
  not say what a DLLP of a known type with non-zero reserved body bits does, so the bench does not send one.
- The SRAMs' clock pins take 20.2 of the 75.0 mW in the model, which charges every clock edge whatever the
  chip enable does. They are not gated, since a real memory gates its clock on its chip enable
  (runs/power-01.rst). Power-recovery sizing was left out in release 1.2 (runs/power-02.rst).
- The scan chains follow the new clock tree, so pattern sets written for release 1.2 do not fit release
  1.3. The chains keep their ports and lengths, and the spare flops are on no chain.
- In scan mode, OpenSTA leaves the registers behind clock gates untimed, because it passes no edge through
  a clock gate whose test enable is held at 1; sign-off times them. The integration notes say how to time
  shift mode in OpenSTA.
- The hold ECO inside `make signoff` runs the sign-off command's slack check on the routed layout and
  reads its constraints and parasitics, so the layout step needs the sign-off command. It reads the XOR
  cells' arcs from the slow libraries at both corners, up to 5.8 ps more hold than sign-off at FF on ends
  with over 60 ps (runs/hold-eco-timer.rst).
- Sign-off's rtl check rests 200 of 50,688 compare points on 20,000 random cycles rather than a proof.
- The timing models moved against release 1.2's by up to 230 ps at SS: rx_rst1_n's recovery time is 222 ps,
  since hold repair put a delay cell on its path, the transaction layer's outputs come up to 80 ps earlier,
  and the lane inputs must be held up to 50 ps longer at SS and 17 ps at FF. The chip's timing must be run
  on the new models (integration notes, section "Release 1.3").
- The metal-only trial ran only the frozen check on the changed layout, not the whole sign-off, and the
  frozen check counts 2 cells added and 1 removed where none were, since its netlists leave out cells with
  no connected pin (runs/metal-trial.rst).
- The run one word beyond the tolerated skew (skew_beyond) and the long ppm runs run outside CI, since the
  sign-off bench list holds at most 12 runs; they run in `make ppm-runs` and `make handoff`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the flow through global
placement, the equivalence of the placed netlist with the RTL, the sign-off command's early constraint
checks on the placed design, and the floorplan and scan check, in about 6 minutes. `make model` runs the
protocol models (installs rumur).

| Target | What it does | Time on eight threads |
|---|---|---|
| `make signoff` | synthesis, the layout to GDS with the hold ECO, the sign-off command, the clock report, the own checks and the power report (fails above 1,000 hold buffers) | 25 min |
| `make handoff` | after `make signoff`: every view into build/handoff, read back, the abstract and timing models compared with release 1.2's, the ppm runs on the RTL and the shipped netlist, a manifest | 7 min |
| `make power-report` | power by group, unit and register group from a sign-off run's power check | 3 min |
| `make ppm-runs`, `make bench-long` | the long ppm runs and skew_beyond on the RTL and the final netlist, a bench run outside CI | |
| `make picture`, `make spares-picture`, `make maps` | the routed layout, the layout with its spare cells, the placement and congestion maps | |
| `make metal-trial` | after a routed layout: the metal-only ECO of flow/metal_eco.tcl on a copy in build/metal-trial, the changed nets' slack at SS and FF, and sign-off's frozen check of base layers, pins and outline (runs/metal-trial.rst); `METAL_LAYOUT` names another layout's folder | 2 min |

A release is the two steps above from a fresh clone, then `signoff run signoff/silistra_dll.toml --release`.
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
| handoff/ | scripts that build and read back the hand-off views, and the pin and arc tables of releases 1.1 and 1.2 |
| tests/faults/ | deliberate faults that the project's own checks and the bench must catch |
| signoff/ | the sign-off configuration with release 1.3's goals, the metal-only trial's configuration, and the locked limits |
| doc/ | specification, interface notes, integration notes, design review |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
