# Silistra-DLL

Silistra-DLL is the two-lane receive alignment and tunneled PCIe data-link layer of a USB4-class dock
bridge's upstream port. It takes two 32-bit lanes, each on its own recovered clock, aligns and bonds them
into one 64-bit stream on the 1.25 GHz core clock, and runs the data-link layer on it: tunnel-frame
parsing, LCRC and sequence checks, a 4 KB receive buffer, ACK/NAK, an 8 KB replay buffer, flow-control
credits, and striping back onto two lanes. A 64-bit stream of other paths' frames leaves to the router,
and an AHB-Lite port holds the configuration and error counters. It is built flat on ASAP7 with six
fakeram_256x64 SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of release 1.2, without supplies and fill: the SRAM row on
the south edge (the receive buffer pair west of centre, the replay buffer's two pairs east of it), lane 0's
fence in the south-west corner, lane 1's with the register interface in the south-east, and the deskew and
bonding fence at the centre of the logic band. The die is 318.60 x 82.89 um and the core 314.28 x 78.57 um.

## Targets and results

Release 1.2 takes release 1.1's skip-word counters into the sources and is built from synthesis, with the
power and area recovery of runs/power-02.rst: clock gates on the register groups that were clocked while
idle, hold repair without padding, scan chains ordered by clock leaf, leaves of 30 sinks and a last hold
ECO on sign-off's parasitics. Its function, bench, ports, pins and outline are release 1.1's. Its figures
come from the fresh-clone `make signoff` at commit 37580eb, which gave SIGNOFF PASS with 30 checks, goals 8
of 8 and the record 22 of 22, from the own checks and power report of that run, and from `make handoff` at
commit 2ee193f on the same build (runs/release-1.2.rst). The layout's sources are those of commit 780c6ea.
Release 1.1's come from its sign-off run at commit cfc5059
(runs/release-1.1.rst).

| Target | Limit or goal | Release 1.2 | Release 1.1 | From |
|---|---|---|---|---|
| Throughput, 256-byte writes at the lane outputs and at tl_rx | at most 36 cycles | 36, 36 | 36, 36 | bench run workload |
| Acknowledge latency (ack_cycles) | at most 28 cycles | 21 | 21 | bench run ack_latency |
| No lost or reordered data at +300 and -300 ppm with 19.2 ns of skew | pass | pass, RTL and final netlist, release 1.1's counts | pass, RTL and final netlist | ppm runs of `make handoff` |
| Setup, func SS / TT / FF | met; goal +20 ps | +42.9 / +165.9 / +221.3 ps | +29.7 / +156.2 / +215.5 ps | sign-off slack |
| Setup, scan SS / TT / FF | met | +185.6 / +340.5 / +425.7 ps | +161.7 / +320.9 / +408.4 ps | sign-off slack |
| Hold, both modes, FF / SS / TT | met; goal +3 ps | +7.8 / +17.5 / +11.2 ps | +4.0 / +12.7 / +8.5 ps | sign-off slack |
| Power on the workload, TT (estimate) | goal at most 77.0 mW | 75.1 mW | 79.8 mW | sign-off power |
| Cell area | goal at most 9,600 um2 | 9,509.6 um2 | 9,786.7 um2 | sign-off placement |
| Hold buffers | goal at most 1,000 | 744 | 2,340 | `make power-report` |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 55.1 ps, 294.7 ps | 57.9 ps, 301.5 ps | scripts/clock_report.tcl |
| rx_clk0 / rx_clk1 skew and insertion, SS | 80 ps, 350 ps | 9.1 / 14.0 ps, 141.5 / 152.8 ps | 14.8 / 24.6 ps, 148.2 / 162.6 ps | scripts/clock_report.tcl |
| hclk skew and insertion, SS | 80 ps, 350 ps | 2.6 ps, 66.3 ps | 1.4 ps, 65.8 ps | scripts/clock_report.tcl |
| Lane-end insertion (planned) | 280 ps | 259.2 ps | 254.8 ps | scripts/clock_report.tcl |
| Gray buses, worst datapath and spread, SS | 640 ps, 200 ps | 136.8 ps, 31.5 ps | 218.3 ps, 39.7 ps | scripts/gray_report.tcl |
| SLVT share of cells | at most 25% | 4.9% | 5.0% | scripts/vt_share.py |
| Static IR drop per rail, 5 mW a SRAM (estimate) | at most 3% | 2.09% | 2.22% | sign-off ir |
| Utilization | 52% at the floorplan | 52.3% at the floorplan, 55.9% routed | 52.3%, 57.0% routed | floorplan check, sign-off placement |
| Global-routing overflow | 0, no edge over capacity | 0 | 2 edges over the reserve (ECO) | scripts/check_grt.py |
| Region density | every region 35% to 55%, lane-end fences at most 53% | 47.3% to 53.1%, lane-end fences 52.2% and 52.3% | 48.6% to 54.9%, lane 1 fence 54.4% | scripts/check_floorplan.py |
| Synthesized cells | planned 40,000, ceiling 96,000 | 37,298 | 40,753 | sign-off size |
| Coverage, lines and branches | 90% | 99.4%, 98.8% | 99.4%, 98.9% | sign-off coverage |
| Mutants caught | 85%, 70% in control | 86.7%, 95% | 90%, 95% | sign-off mutants |
| Abstract against release 1.1 | outline and all 488 pins identical | identical | | `make handoff` |

Throughput and latency rest on the project's behavioural model of the SRAM, and power, IR drop and the
timing of paths through the SRAMs on its typical-only views; those figures are estimates.

## Release 1.2

Release 1.2 is signed off from a fresh clone: `make signoff` gave SIGNOFF PASS (30 checks, goals 8 of 8,
faults 6 of 6, record 22 of 22) with every own check passing, `signoff run signoff/silistra_dll.toml
--release` gave SIGNOFF PASS with all eight fault rows, and `make handoff` built and read back every view,
found the abstract identical to release 1.1's (outline and all 488 pins) and the timing models with the
same set of arcs, and passed the six ppm runs with release 1.1's counts (runs/release-1.2.rst). The Liberty arcs that
moved by more than 2 ps against release 1.1, 1,632 of 1,864 at SS, are listed for the chip team in the
integration notes, section "Liberty arcs against release 1.1".

Power by group, release 1.2 against 1.1 (mW, typical corner, `make power-report` on each sign-off run):
clock buffers and inverters 7.46 (7.89), clock gates 0.70 (0.64), flop clock pins 5.33 (8.38), registers
5.07 (5.76), logic 5.22 (5.74), hold buffers 0.25 (0.28), leakage 0.86 (0.85), and the SRAMs 51.0 in both
(estimate). The power that is not SRAM fell from 28.8 to 24.9 mW. The specification's section "Power" gives the clock gates and their
enables, and runs/power-01.rst and runs/power-02.rst the breakdown, the trials and the causes.

## Release 1.1

Release 1.1 is commit cfc5059 (runs/release-1.1.rst): release 1.0's routed layout with ECO 1, the four
skip-word counters. It gave SIGNOFF PASS from a fresh clone and in its release run. To rebuild it, check out
cfc5059 and run `make signoff` and `make handoff` there: that commit still holds the ECO's patches, script
and configuration, which the later sources no longer need.

## Release 1.0

Release 1.0 is commit 38602b3 (runs/release-1.0.rst). Check out that commit and run `make signoff` and
`make handoff` to rebuild it.

## Status

Release 1.2 is signed off, with its goals met: SIGNOFF PASS from one fresh-clone `make signoff` and from
the release run, the project's own checks pass on its layout (clock insertion and skew, Gray buses, SLVT
share, four-state reset on the RTL and the final netlist, scan shift through all 16 chains, floorplan and
region densities with the lane-end fences at most 53%, no global-route edge over capacity, at most 1,000
hold buffers), and the hand-off is built and read back with release 1.1's abstract. Nothing stands in
signoff/pending. Releases 1.1 and 1.0 stay signed off at their commits.

Closed with release 1.2: ECO 1 is in the sources and its configuration has left main; power fell from 79.8
to 75.1 mW and cell area from 9,786.7 to 9,509.6 um2; the hold buffers fell from 2,340 to 744, since repair
no longer pads endpoints that meet hold; the global route has no edge over the reserve; the east lane end
and lane 1's fence are down from 54.9% and 54.4% to 53.1% and 52.3%.

Open:

- Five mutants survive the sign-off draw (26 of 30 caught, 19 of 20 in control logic, bars 85% and 70%).
  Four are release 1.1's, which show no specified behaviour at the ports (runs/eco1.rst). The fifth, 25, is
  new in the draw that the clock gates changed: bit 2 of the type of a DLLP written first into slot 3, which
  no run of the locked bench sets. It is a gap of the bench, which is locked for this release.
- The SRAMs' clock pins take 20.2 of the 75.1 mW in the model, which charges every clock edge whatever the
  chip enable does. They are not gated, since a real memory gates its clock on its chip enable and the
  saving would exist only in the model (runs/power-01.rst).
- Power-recovery sizing was tried and left out: 0.08 mW for 12.7 ps of setup slack (runs/power-02.rst).
- The lane-end fences stand at 52.2% and 52.3% of placed density, within this release's 53% but above
  lane 0's 50.3% in release 1.1.
- The scan chains are ordered by clock leaf, so pattern sets written for release 1.1 do not fit release 1.2.
  The chains keep their ports and lengths (about 1,173 flops on core_clk, against the planned 600 to 700,
  since the 16 scan ports fix the chain count).
- In scan mode, OpenSTA leaves the 13,299 registers behind clock gates untimed, because it passes no edge
  through a clock gate whose test enable is held at 1; sign-off times them. The integration notes say how to
  time shift mode in OpenSTA.
- The hold ECO inside `make signoff` runs the sign-off command's slack check on the routed layout to find
  its endpoints, so the layout step needs the sign-off command.
- Sign-off's rtl check rests 185 of 50,688 compare points on 20,000 random cycles rather than a proof.
- The timing models moved against release 1.1's by up to 132 ps at SS: outputs come earlier, and the
  transmit inputs must be held up to 79 ps longer at SS and 30 ps at FF. The chip's timing must be run on
  the new models.
- The ID register is the same in all three releases.
- The run one word beyond the tolerated skew (skew_beyond) and the long ppm runs run outside CI, since the
  sign-off bench list holds at most 12 runs; they run in `make ppm-runs` and `make handoff`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the flow through global
placement, the equivalence of the placed netlist with the RTL, the sign-off command's early constraint
checks on the placed design, and the floorplan and scan check, in about 9 minutes. `make model` runs the
protocol models (installs rumur).

| Target | What it does | Time on eight threads |
|---|---|---|
| `make signoff` | synthesis, the layout to GDS with the hold ECO, the sign-off command, the clock report, the own checks and the power report (fails above 1,000 hold buffers) | 25 min |
| `make handoff` | after `make signoff`: every view into build/handoff, read back, the abstract and timing models compared with release 1.1's, the ppm runs on the RTL and the shipped netlist, a manifest | 7 min |
| `make power-report` | power by group, unit and register group from a sign-off run's power check | 3 min |
| `make ppm-runs`, `make bench-long` | the long ppm runs and skew_beyond on the RTL and the final netlist, a bench run outside CI | |
| `make picture`, `make maps` | the routed layout, the placement and congestion maps | |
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
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, repair, hold ECO |
| scripts/ | the project's own checks, the power report, the ppm runs, layout pictures and report excerpts |
| handoff/ | scripts that build and read back the hand-off views, and release 1.1's pin and arc tables |
| tests/faults/ | deliberate faults that the project's own checks and the bench must catch |
| signoff/ | the sign-off configuration with release 1.2's goals, and the locked limits |
| doc/ | specification, interface notes, integration notes, design review |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
