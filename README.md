# Silistra-DLL

Silistra-DLL is the two-lane receive alignment and tunneled PCIe data-link layer of a USB4-class dock
bridge's upstream port. It aligns two 32-bit lanes, each on its own recovered clock, bonds them into one
64-bit stream on the core clock and runs the data-link layer on it, with a 4 KB receive buffer, an 8 KB
replay buffer, ACK/NAK and flow-control credits. An AHB-Lite port holds the configuration and error
counters. The block is built flat on ASAP7 with six fakeram_256x64 SRAMs, and one layout is sold at
1.25 GHz (standard grade) and 1.375 GHz (fast grade). A deep-buffer derivative for a 1.6 us acknowledge
round trip, with twelve SRAMs, is in progress from the same sources. Release 1.4.1, a metal-only fix of
release 1.4, supersedes release 1.4 for every part of both grades.

<img src="doc/images/routed.png" width="560" alt="Routed layout of release 1.4">

Release 1.4's routed layout (die 318.60 x 82.89 um), which release 1.4.1 keeps below its changed M2 to M7.

## Targets and results

Release 1.4.1 (ID 0x5D111401) is release 1.4 changed in metal alone (ECO 3) to fix the replay buffer's
exactly-full erratum. Its figures are from run eco3 (signoff run --record of both grades on the working build
of 3980b43, recorded at f44bd19), which the fresh clone of run release-1.4.1 repeated; the ppm runs are
from its hand-off. The derivative's figures are from run deep-01 (995d9fb), which a fresh clone of f6b8363
repeated exactly. Power, IR drop and the timing of SRAM paths rest on the SRAM's typical-only model and are
estimates.

| Target | Limit or goal | Release 1.4.1, standard (run eco3) | Release 1.4.1, fast (run eco3) | Derivative (run deep-01) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, goals 11 of 11 | PASS, goals 14 of 14 | PASS, goals 11 of 11 |
| core_clk period | 0.8 ns, fast grade 0.72727 ns | 0.8 ns | 0.72727 ns | 0.8 ns |
| 256-byte writes, median cycles apart at the lane outputs and tl_rx | at most 36 | 36, 36 | 36, 36 | 36, 36 |
| The same with every ACK 800 ns after its TLP (derivative 1.6 us), median and mean | derivative at most 36 and 36.5 | 36, 36.07 | 36, 37.32 | 36, 36.07 |
| 64-byte writes at 1.6 us, mean cycles apart | at most 12 | - | - | 11.53 |
| Receive rate over whole 1.6 us credit loops | at least 30 Gb/s | - | - | 30.72 Gb/s |
| Acknowledge latency | at most 28 cycles | 21 | 21 | 21 |
| No lost or reordered data at +300 and -300 ppm and the tolerated skew | pass | pass at 19.2 ns, RTL and netlist (run release-1.4.1, hand-off) | pass at 17.45 ns (the same) | pass at 19.2 ns, RTL and netlist (run ppm-03) |
| Setup, func SS / TT / FF | met, goal +20 ps (fast grade +10 ps) | +101.0 / +185.6 / +233.3 ps | +28.3 / +112.8 / +160.6 ps | +62.1 / +158.6 / +212.0 ps |
| Setup, scan SS / TT / FF | met | +204.1 / +353.8 / +432.8 ps | the same | +198.2 / +349.4 / +428.6 ps |
| Hold, both modes, FF / SS / TT | met, goal +3 ps | +5.6 / +19.8 / +12.3 ps | the same | +5.6 / +17.2 / +11.4 ps |
| core_clk skew, insertion and lane end, SS | 80 ps and 350 ps (derivative 330 ps, lane end 300 ps) | 43.7 ps, 212.9 to 293.5 ps, 267.1 ps | the same | 48.4 ps, 233.5 to 320.5 ps, 294.3 ps |
| rx_clk0 / rx_clk1 skew and insertion, SS | 80 ps, 350 ps | 10.2 / 14.3 ps, 153.1 / 171.8 ps | the same | 7.0 / 18.7 ps, 142.5 / 178.7 ps |
| hclk skew and insertion, SS | 80 ps, 350 ps | 3.0 ps, 64.4 ps | the same | 2.8 ps, 67.8 ps |
| Gray buses, worst datapath and spread | 640 ps, 200 ps | 150.1 ps, 42.9 ps | the same | 137.7 ps, 32.5 ps |
| SLVT share of cells | at most 25% | 8.1% | the same | 5.9% |
| Static IR drop per rail, 5 mW a SRAM (estimate) | at most 3% | 1.84% | 2.02% | 1.44% |
| Power on the workload, TT (estimate) | goal 76.5 mW, fast 84.5 mW, derivative 133 mW | 75.57 mW | 79.90 mW | 130.76 mW |
| Cell area | goal 9,900 um2, derivative 11,780 um2 | 9,651.2 um2 | the same | 11,448 um2 |
| Die, fixed at RTL freeze | at most 26,409 um2, derivative 37,363 um2 | 318.60 x 82.89 um | the same | 380.16 x 98.28 um |
| Hold buffers | at most 1,000, derivative 1,300 | 719 | the same | 1,061 |
| Global-routing overflow | 0 | 0 | the same | 4 M6 edges, one track each |
| Coverage, lines and branches | 90% | 99.35%, 98.82% | the same | 99.36%, 98.67% |
| Mutants caught, all and control | 85%, 70% | 27 of 30, 19 of 20 | the same | 27 of 30, 19 of 20 |

## Tools

The project's sign-off is the machine's `signoff` command, and a configuration is signed off only by
SIGNOFF PASS. Synthesis, place and route, simulation and equivalence run on the team's tools, which are
named with their versions and the steps they run in [tools/README.rst](tools/README.rst). The open tools
are OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator and Python 3, and the protocol models need rumur
(`make model` installs it).

## Building and testing

The test command, which CI runs, is:

    make ci

CI calls it through `.ci/run`. It runs the sign-off command's lock, design and bench checks of
release 1.4 and release 1.4.1 at both grades, with coverage and mutants in release 1.4.1's standard
configuration. Then it runs the flow through global placement at the fast grade, the equivalence of the
placed netlist with the RTL, the early constraint checks and the floorplan and scan check, and the same
for the derivative. On a clean clone of eb6e9ec it passed 13 of 13 steps in 10 min 49 s alone.

| Target | What it does |
|---|---|
| `make signoff` | from a clean checkout: release 1.4's layout and sign-off at both grades, ECO 3 and release 1.4.1's sign-off at both grades, then the derivative's layout and sign-off, each with its own checks and power report (2 h 11 min for a fresh clone of f44bd19) |
| `make handoff` | after `make signoff`, release 1.4.1's views of both grades, read back and compared with release 1.4's, with the ppm runs (`HANDOFF_ONE=1`: release 1.4's) |
| `make speed-profile`, `make port-arrivals` | slack by class of path, port registers' arrivals |
| `make power-report` | power by group and the hold-buffer count of a sign-off run |
| `make ppm-runs`, `make bench-long` | the long ppm runs and the run beyond the tolerated skew, outside CI |
| `make picture`, `make maps` | the routed layout picture, the placement and congestion maps |

Every layout target runs on the derivative as `deep-TARGET` or with `LAYOUT=deep`. A release is
`make signoff` and `make handoff` on a fresh clone, then `signoff run CONFIG --release` with each grade's
configuration. doc/integration.rst describes the views.

## Status

Release 1.4.1's figures are those of commit f44bd19 (runs eco3 and release-1.4.1), and the derivative's
those of 995d9fb and f6b8363.

Closed:

- Release 1.4.1 (commit f44bd19) is signed off at both grades from a fresh clone, with its hand-off built
  and read back and both release runs passing. It supersedes release 1.4 for every part: it needs new M2 to
  M7 and V1 to V6 masks on release 1.4's base layers, and its abstract and timing arcs are release 1.4's
  (doc/integration.rst, section "Release 1.4.1").
- Release 1.4 (8b0f7a2) and releases 1.3.1 to 1.0 stay as signed off, with the replay buffer's erratum.
- The derivative's first full pass gave SIGNOFF PASS. Its RTL is frozen at e6d73e9, its outline is a goal in
  its limits, and its ppm runs pass on its RTL and final netlist (run ppm-03).

Open:

- Release 1.4's configurations now run the size checks and end open on the erratum alone: the tx_replay
  size-check run, and with it gate simulation, coverage and mutants, at both grades (signoff/pending).
- The derivative's global routing leaves four M6 edges one track over capacity (pending). Run deep-02 finds
  the cause in the replay read path's placement and multiplexer grouping, and the SRAM-input hold buffers'
  (638) mainly in the SRAM model's 50 ps hold. Its bench list took 41.0 s beside other jobs against the 40 s guideline. Once the replay index
  or buffer is full it takes up to five more beats before `tl_tx_ready` falls, which the interface notes do
  not bound yet. Its hand-off is for the closure.
## Release history

[doc/releases.rst](doc/releases.rst) gives each release's commit, what it changed and how to rebuild it,
newest first, and the repository's layout.
