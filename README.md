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

Release 1.1 is release 1.0's routed layout with ECO 1, four skip-word counters per the interface notes'
"Skip-word counters" (SKIP_DROP0/1 and SKIP_REPEAT0/1 at 0x080 to 0x08C). Its figures come from the sign-off
run of signoff/silistra_dll_eco1.toml in the fresh-clone `make signoff` at commit ddb0f18 and the release
run at cfc5059 (runs/release-1.1.rst), which gave the recorded ECO run's figures exactly, and from the own
checks on the same ECO layout. Release 1.0's come from the sign-off run of runs/route-03.rst, on the layout of
commit 2c2103e (RTL unchanged since 4f7b975), recorded in runs/signoff.csv at f08965f, which the same fresh
clone rebuilt with the recorded figures (record check 22 of 22). Both ended in SIGNOFF PASS.

| Target | Limit | Release 1.1 | Release 1.0 | From |
|---|---|---|---|---|
| Throughput, 256-byte writes at the lane outputs (tx_tlp_cycles) | at most 36 cycles | 36 | 36 | bench run workload |
| Throughput, 256-byte writes at tl_rx (rx_tlp_cycles) | at most 36 cycles | 36 | 36 | bench run workload |
| Acknowledge latency (ack_cycles) | at most 28 cycles | 21 | 21 | bench run ack_latency |
| No lost or reordered data at +300 and -300 ppm with 19.2 ns of skew | pass | pass, RTL and final netlist | pass, RTL and final netlist | bench runs ppm_plus, ppm_minus; `make handoff` |
| Skip-word counters per lane at +300 / -300 ppm | net edges less the fill's room (12 words for drops, 4 for repeats) at least, none the wrong way | +24 edges: 24 and 23 drops; -25 edges: 24 and 24 repeats | no counters | ppm runs of the ECO hand-off |
| Setup, both modes, SS with 5% OCV | met | +29.7 ps func, +161.7 ps scan | +29.7 ps func, +163.7 ps scan | sign-off slack |
| Hold, both modes, SS and FF | met | +4.0 ps FF, +12.7 ps SS | +4.0 ps FF, +13.0 ps SS | sign-off slack |
| core_clk skew and insertion, SS | 80 ps, 350 ps | 57.9 ps, 301.5 ps | 53.8 ps, 296.2 ps | scripts/clock_report.tcl |
| Recovered clocks, skew and insertion, SS | 80 ps, 350 ps | 24.6 ps, 162.6 ps | 24.5 ps, 162.5 ps | scripts/clock_report.tcl |
| Lane-end insertion (planned) | 280 ps | 254.8 ps | 254.7 ps | scripts/clock_report.tcl |
| Gray buses, datapath and spread, SS | 640 ps, 200 ps | 218.3 ps, 39.7 ps (drop count); pointers 146.2, 35.5 | 145.4 ps, 35.4 ps | scripts/gray_report.tcl |
| SLVT share of cells | at most 25% | 5.0% | 4.8% | scripts/vt_share.py |
| Static IR drop per rail, 5 mW a SRAM (estimate) | at most 3% | 2.22% VDD, 1.97% VSS | 2.22% VDD, 1.97% VSS | sign-off ir |
| Die area (outline fixed at RTL freeze) | at most 26,409 um2 | 26,409 um2 | 26,409 um2 | sign-off goals |
| Starting utilization | 52% | 52.3% at the floorplan, 57.0% routed | 52.3% at the floorplan, 56.7% routed | floorplan check, sign-off placement |
| Global-routing overflow | 0 | 2 gcell edges over the reserve, with free tracks, in the ECO's incremental route | 0 | the router's global-route log |
| Region density, every region | 35% to 55% | 48.6% to 54.9% | 48.5% to 54.2% routed, 43.2% to 51.0% placed | scripts/check_floorplan.py |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| Synthesized cells | planned 40,000 (corrected from 48,000), ceiling 96,000 | 40,753 | 40,010 | sign-off size |
| Coverage, lines and branches | 90% | 99.4%, 98.9% | 99.3%, 98.8% | sign-off coverage |
| Mutants caught | 85%, 70% in control | 90%, 95% | 90%, 95% | sign-off mutants |
| Power on the workload, TT (estimate) | none | 79.8 mW | 79.5 mW | sign-off power |
| ECO cells added, removed | at most 1,200, 225 | 1,178, 225 | | sign-off frozen and goals |
| ECO release cells moved, resized | 0, 0 | 0, 0 | | sign-off frozen and goals |
| ECO nets rerouted | at most 2,500 | 2,420 | | sign-off frozen and goals |

Throughput and latency rest on the project's behavioural model of the SRAM, and the timing of paths through
the SRAMs on its typical-only Liberty view derated by 10%; those figures are estimates. The ECO's goals are
derived from the synthesized patch in its sign-off configuration and in runs/eco1.rst.

![ECO 1 cells](doc/images/eco1.png)

The ECO layout, with the 1,178 cells that ECO 1 added in red (`make eco-picture`): most stand in and beside
lane 1's fence, where the register interface and lane 1's drop counter are.

## Release 1.1

Release 1.1 is commit cfc5059 (runs/release-1.1.rst). From a fresh clone with an empty build folder
and HOME, `make signoff` built release 1.0 and then the ECO, and gave SIGNOFF PASS on both configurations with
both record checks passing and every own check passing on both layouts, in 43 minutes. `make handoff`
built and read back the views of both layouts, and the ECO's abstract has release 1.0's outline and all 488
pins unchanged. `signoff run --release` then gave SIGNOFF PASS on both configurations at cfc5059, with
30 checks on release 1.0 and 31 on ECO 1, every fault row caught and both record checks passing.
`make signoff` and the first `make handoff` ran at ddb0f18, which differs from cfc5059 only in two
sentences of the specification and in the ECO record, so the build stood.

ECO 1 is taken on release 1.0's routed database: the RTL, constraint and bench changes are patches in eco/,
which `make eco-src` applies to a copy, and the ECO script (eco/eco1.tcl) copies the changed registers' cones
into the layout with every release cell held in place. Its sign-off configuration holds the release's ports,
pins, outline, placement and clock tree frozen, with the removed cells and added sinks listed, and sets goals
on the cells added, removed, moved and resized and on the nets rerouted (runs/eco1.rst). The ECO's routed
netlist is proved equal to the patched RTL.

## Release 1.0

Release 1.0 is commit 38602b3 (runs/release-1.0.rst). Its sources and scripts are unchanged by ECO 1, so
`make` still rebuilds its database, and the fresh clone of release 1.1 rebuilt it with the recorded figures
(record check 22 of 22). From a fresh clone with an empty build folder, `make signoff` gave SIGNOFF PASS with
the record check passing and every own check passing, `make handoff` built and read back every view, and
`signoff run signoff/silistra_dll.toml --release` gave SIGNOFF PASS with 30 checks, both release-only fault
rows included. The first release run had failed one fault row that was too weak for this layout;
runs/release-1.0.rst gives it and its correction.
The hand-off views are GDS, LEF, Liberty at SS, TT and FF, the netlist and the LVS netlist, SPEF, SDC for
func and scan at each corner, the Gray-bus report at SS and FF, the ppm runs on the RTL and the shipped
netlist, and a manifest with sizes and checksums; doc/integration.rst tells the chip team how to use them,
and its section "Release 1.1 (ECO 1)" what changes with the ECO.

## Status

Both releases are signed off: release 1.1's ECO layout and release 1.0's layout each end in SIGNOFF PASS
from one fresh-clone `make signoff`, with the frozen check and the ECO's goals on the first and the record,
goals and fault rows on both, and the project's own checks (clock insertion and skew, Gray buses with the
drop counts, SLVT share, four-state reset, scan shift through all 16 chains, floorplan and region densities)
pass on both layouts. Release 1.0's RTL, bench, constraints and flow are frozen, and ECO 1 lives in eco/.
Nothing stands in signoff/pending.

Closed with release 1.1: each lane's skip corrections are visible in four counters, and the ppm runs now
check them, so a lane that never repeats a skip word fails ppm_minus (the ECO configuration's fault row
fill_low_tied). The ECO record gives the hold-buffer breakdown of release 1.0 and why the scan swap's
constraint warnings drop no constraint from a later stage.

Open:

- The ECO's incremental global route ends with 2 gcell edges 2 tracks over the routing reserve, with free
  tracks on both, where release 1.0 had none. Detailed routing is clean and sign-off passes. A trial that
  padded the new cells cleared them but brought hold at FF to +1.9 ps on a new scan link (runs/eco1.rst).
- The east lane end and lane 1's fence are at 54.9% and 54.4% of placed density after the ECO, near the 55%
  limit, so a later ECO there has little room.
- The four mutants that survive (the same in both releases) show no specified behaviour at the ports; the
  ECO record gives each case, and two sentences were added to the specification for them.
- The scan chains are about 1,175 flops long on core_clk instead of the planned 600 to 700, because the 16
  scan ports fix the chain count and release 1.1 has 16,586 flops in its chains.
- The ID register is the same in both releases; software tells release 1.1 by 0x080 answering OKAY.
- The global-route hold repair of release 1.0 still pads endpoints that already meet hold (1,432 buffers).
- Compared with route 02, the core_clk skew rose from 33.6 to 53.8 ps (57.9 ps with the ECO's sinks), the
  rx inputs' hold slack at FF fell from +30.2 to +25.9 ps, and the static drop on VDD rose from 1.11 to
  2.22%; all stay within their limits and runs/route-03.rst gives the causes.
- The run one word beyond the tolerated skew (skew_beyond) and the long ppm runs run outside CI, since the
  sign-off bench list holds at most 12 runs; they run in `make ppm-runs` and `make handoff`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation checks on release 1.0 and on the
ECO's patched sources, the flow through global placement, the equivalence of the placed netlist with the RTL,
the sign-off command's early constraint checks on the placed design, and the floorplan and scan check, in
about 12 minutes. `make model` runs the protocol models (installs rumur).

| Target | What it does | Time on eight threads |
|---|---|---|
| `make signoff` | release 1.0 from synthesis to GDS, its sign-off and own checks, then the ECO on that layout, its equivalence proof, sign-off and own checks | 43 min |
| `make handoff` | after `make signoff`: the views of both layouts into build/handoff and build/handoff-eco1, each read back, the ECO abstract compared with release 1.0's, the ppm runs on the RTL and the shipped netlist, a manifest | 13 min |
| `make eco-src`, `eco-synth`, `eco-layout`, `eco-equiv` | the ECO's steps alone: patched copy, its synthesis, the ECO script on the release database, the equivalence proof | |
| `make eco-frozen` | writes the ECO configuration's [frozen] table from the ECO's change list (committed) | |
| `make ppm-runs`, `make bench-long` | the long ppm runs and skew_beyond on the RTL and the final netlist, a bench run outside CI | |
| `make picture`, `make eco-picture`, `make maps` | the routed layout, the ECO's cells, the placement and congestion maps | |

A release is the two steps above from a fresh clone, then `signoff run signoff/silistra_dll.toml --release`
and `signoff run signoff/silistra_dll_eco1.toml --release`. doc/integration.rst describes the views.

The project needs the machine's `signoff` command, the sign-off tool, which judges everything it builds.
Synthesis, place and route, simulation and equivalence use the team's tools, which are named, with their
versions and the steps they run, only in [tools/README.rst](tools/README.rst). The other open tools are
OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module a file; silistra_dll.sv is the top |
| model/ | reference model for the bench, the SRAM's behavioural model, Murphi protocol models |
| tb/ | the top-level testbench and the four-state reset bench |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | flow settings and hooks: floorplan, pins, power grid, scan |
| scripts/ | the project's own checks, the ppm runs, layout pictures and report excerpts |
| handoff/ | scripts that build and read back the hand-off views |
| eco/ | ECO 1: RTL, constraint and bench patches, the ECO script and its cone extraction |
| tests/faults/ | deliberate faults that the project's own checks must catch |
| signoff/ | sign-off configurations of release 1.0 and ECO 1, locked limits, the ECO's frozen table |
| doc/ | specification, interface notes, integration notes, design review |
| runs/ | run table and records |
| tools/ | everything that names the team's tools |
