# Silistra-DLL

Silistra-DLL is the two-lane receive alignment and tunneled PCIe data-link layer of a USB4-class dock
bridge's upstream port. It takes two 32-bit lanes, each on its own recovered clock, aligns and bonds them
into one 64-bit stream on the 1.25 GHz core clock, and runs the data-link layer on it: tunnel-frame
parsing, LCRC and sequence checks, a 4 KB receive buffer, ACK/NAK, an 8 KB replay buffer, flow-control
credits, and striping back onto two lanes. A 64-bit stream of other paths' frames leaves to the router,
and an AHB-Lite port holds the configuration and error counters. It is built flat on ASAP7 with six
fakeram_256x64 SRAMs.

![Routed layout](doc/images/routed.png)

The picture is the routed layout of the recorded sign-off run, without supplies and fill: the SRAM row on
the south edge (the receive buffer pair west of centre, the replay buffer's two pairs east of it), lane 0's
fence in the south-west corner, lane 1's with the register interface in the south-east, and the deskew and
bonding fence at the centre of the logic band. The die is 318.60 x 82.89 um and the core 314.28 x 78.57 um.

## Targets and results

The figures come from the sign-off run of runs/route-03.rst, on the layout of commit 2c2103e (RTL unchanged
since 4f7b975), recorded in runs/signoff.csv at commit f08965f, and from the project's own checks on the same
layout. That run ended in SIGNOFF PASS.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput, 256-byte writes at the lane outputs (tx_tlp_cycles) | at most 36 cycles | 36 | bench run workload |
| Throughput, 256-byte writes at tl_rx (rx_tlp_cycles) | at most 36 cycles | 36 | bench run workload |
| Acknowledge latency (ack_cycles) | at most 28 cycles | 21 | bench run ack_latency |
| No lost or reordered data at +300 and -300 ppm with 19.2 ns of skew | pass | pass, RTL and final netlist | bench runs ppm_plus, ppm_minus; runs/ppm-02.rst |
| Setup, both modes, SS with 5% OCV | met | +29.7 ps func, +163.7 ps scan | sign-off slack |
| Hold, both modes, SS and FF | met | +4.0 ps FF, +13.0 ps SS | sign-off slack |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 53.8 ps, 296.2 ps | scripts/clock_report.tcl |
| Recovered clocks, skew and insertion, SS | 80 ps, 350 ps | 24.5 ps, 162.5 ps | scripts/clock_report.tcl |
| Lane-end insertion (planned) | 280 ps | 254.7 ps | scripts/clock_report.tcl |
| Gray pointer buses, datapath and spread, SS | 640 ps, 200 ps | 145.4 ps, 35.4 ps | scripts/gray_report.tcl |
| SLVT share of cells | at most 25% | 4.8% | scripts/vt_share.py |
| Static IR drop per rail, 5 mW a SRAM (estimate) | at most 3% | 2.22% VDD, 1.97% VSS | sign-off ir |
| Die area (outline fixed at RTL freeze) | at most 26,409 um2 | 26,409 um2 | sign-off goals |
| Starting utilization | 52% | 52.3% at the floorplan, 56.7% routed | floorplan check, sign-off placement |
| Global-routing overflow | 0 | 0 | the router's global-route log |
| Region density, every region | 35% to 55% | 43.2% to 51.0% | scripts/check_floorplan.py |
| Signal routing layers | M1 to M7 | M2 to M7 | sign-off routing |
| Synthesized cells | planned 40,000 (corrected from 48,000), ceiling 96,000 | 40,010 | sign-off size |
| Coverage, lines and branches | 90% | 99.3%, 98.8% | sign-off coverage |
| Mutants caught | 85%, 70% in control | 90%, 95% | sign-off mutants |
| Power on the workload, TT (estimate) | none | 79.5 mW | sign-off power |

Throughput and latency rest on the project's behavioural model of the SRAM, and the timing of paths through
the SRAMs on its typical-only Liberty view derated by 10%; those figures are estimates.

## ECO 1 and release 1.1 (open)

ECO 1 adds four skip-word counters (0x080 to 0x08C) to release 1.0's routed layout, with the RTL, constraint
and bench changes as patches in eco/ and its own sign-off configuration, signoff/silistra_dll_eco1.toml,
which holds the release's ports, pins, outline, placement and clock tree frozen (runs/eco1.rst). Release
1.0's sources and scripts are unchanged, so `make` still rebuilds its database, and `make signoff` now
builds release 1.0 and then the ECO and signs off both. The ECO layout of commit 5552fc2 gave SIGNOFF PASS
with 29 checks (runs/signoff.csv), with release 1.0's slack (setup +29.7 ps, hold +4.0 ps). It added 1,178
cells and removed 225, moved none and rerouted 2,420 nets, and its routed netlist is proved equal to the
patched RTL. The own checks pass on it, and its hand-off abstract has release 1.0's outline and pins. Release
1.1 is not yet cut, because the fresh-clone `make signoff`, `make handoff` and release runs of both
configurations are still to do.

## Release 1.0

Release 1.0 is commit 38602b3 (runs/release-1.0.rst). From a fresh clone with an empty build folder,
`make signoff` gave SIGNOFF PASS with the record check passing and every own check passing, `make handoff`
built and read back every view, and `signoff run signoff/silistra_dll.toml --release` gave SIGNOFF PASS
with 30 checks, both release-only fault rows included. The first release run had failed one fault row that
was too weak for this layout; runs/release-1.0.rst gives it and its correction.
The hand-off views are GDS, LEF, Liberty at SS, TT and FF, the netlist and the LVS netlist, SPEF, SDC for
func and scan at each corner, the Gray-bus report at SS and FF, the ppm runs on the RTL and the shipped
netlist, and a manifest with sizes and checksums; doc/integration.rst tells the chip team how to use them.

## Status

The design is signed off: the whole sign-off run ended in SIGNOFF PASS, with the outline goal and the
fault rows of the project's own checks, and the project's own checks (clock insertion and skew, Gray buses,
SLVT share, four-state reset, scan shift through all 16 chains, floorplan and region densities) pass on the
same layout. Global routing ends with zero overflow. The RTL is frozen. Nothing stands in signoff/pending.

Closed since route 02: the lane ends are fences sized to their cells and the centre's logic uses the room
above them, deskew and bonding stand at the centre, and global routing has no overflow (runs/route-03.rst);
the scan stitching names its nets and buffers every scan port; hold repair aims at zero slack and may use the
kit's hold cells, which cut the hold buffers from 2,883 to 2,314 (runs/hold-buffers.rst); the flow, synthesis
and sign-off run on one pinned thread count (THREADS in the Makefile).

Open:

- The scan chains are about 1,170 flops long on core_clk instead of the planned 600 to 700, because the 16
  scan ports fix the chain count and the design has 16,574 flops.
- Compared with route 02, the core_clk skew rose from 33.6 to 53.8 ps, the rx inputs' hold slack at FF fell
  from +30.2 to +25.9 ps, and the static drop on VDD rose from 1.11 to 2.22%; all stay within their limits
  and runs/route-03.rst gives the causes.
- The run one word beyond the tolerated skew (skew_beyond) and the long ppm runs run outside CI, since the
  sign-off bench list holds at most 12 runs; they run in `make ppm-runs` and `make handoff`.
- The ppm runs cannot show that a lane repeats skip words at -300 ppm, because no port or register shows the
  block's own skip corrections (runs/ppm-02.rst).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks, the flow through global
placement, the equivalence of the placed netlist with the RTL, the sign-off command's early constraint
checks on the placed design, and the floorplan and scan check, in about eight minutes. `make model` runs the protocol models (installs rumur).
`make signoff` rebuilds the layout from synthesis to GDS under build/, runs the whole sign-off command on
the Makefile's eight threads, and then the project's own checks (`make clock-report own-checks`). After it,
`make handoff` builds the hand-off views into build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF, SDC for both modes, the Gray-bus report at SS and FF, the ppm runs and a manifest) and reads each one
back; doc/integration.rst describes them. `make ppm-runs` runs the long ppm runs and skew_beyond on the RTL
and the final netlist, `make bench-long` a bench run outside CI, `make picture` draws the routed layout and
`make maps` the placement and congestion maps.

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
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan |
| scripts/ | the project's own checks, the ppm runs, layout pictures and report excerpts |
| handoff/ | scripts that build and read back the hand-off views |
| tests/faults/ | deliberate faults that the project's own checks must catch |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface notes, integration notes, design review |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
