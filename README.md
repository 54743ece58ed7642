# Silistra-DLL

Silistra-DLL is the two-lane receive alignment and tunneled PCIe data-link layer of a USB4-class dock
bridge's upstream port. It aligns two 32-bit lanes, each on its own recovered clock, bonds them into one
64-bit stream on the core clock and runs the data-link layer on it, with a 4 KB receive buffer, an 8 KB
replay buffer, ACK/NAK and flow-control credits. An AHB-Lite port holds the configuration and error
counters. The block is built flat on ASAP7 with six fakeram_256x64 SRAMs, and one layout is sold at
1.25 GHz (standard grade) and 1.375 GHz (fast grade). A deep-buffer derivative for a 1.6 us acknowledge
round trip, with twelve SRAMs, is built from the same sources.

<img src="doc/images/routed.png" width="560" alt="Routed base layout of release 1.5">

The base layout of release 1.5 (die 318.60 x 82.89 um).

## Targets and results

Release 1.5 (ID 0x5D111500) lays the base out anew from sources that carry release 1.4.1's exactly-full guard
and the mends of three faults of release 1.4.1 and the derivative: a TLP cut after its header or its sequence
dword, and an aborted duplicate or out-of-order TLP, got no NAK, and `tl_tx_credit_np` never rose against a
far end with fewer than 16 non-posted data credits. The derivative was laid out again with the same mends.
The figures are from run fixes-01 (``signoff run --record`` of each configuration on the working build of
e752efb, recorded at 8184b57), which the fresh clone of 8184b57 (run fixes-01-fresh) repeated. Power, IR drop and the timing of
SRAM paths rest on the SRAM's typical-only model and are estimates.

| Target | Limit or goal | Release 1.5, standard | Release 1.5, fast | Derivative |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, goals 8 of 8 | PASS, goals 11 of 11 | PASS, goals 12 of 12 |
| core_clk period | 0.8 ns, fast grade 0.72727 ns | 0.8 ns | 0.72727 ns | 0.8 ns |
| 256-byte writes, median cycles apart at the lane outputs and tl_rx | at most 36 | 36, 36 | 36, 36 | 36, 36 |
| The same with every ACK 800 ns after its TLP (derivative 1.6 us), median and mean | derivative at most 36 and 36.5 | 36, 36.07 | 36, 37.32 | 36, 36.07 |
| 64-byte writes at 1.6 us, mean cycles apart | at most 12 | - | - | 11.53 |
| Receive rate over whole 1.6 us credit loops | at least 30 Gb/s | - | - | 30.72 Gb/s |
| Acknowledge latency | at most 28 cycles | 21 | 21 | 21 |
| No lost or reordered data at +300 and -300 ppm and the tolerated skew | pass | pass at 19.2 ns, RTL and netlist (run fixes-01) | pass at 17.45 ns (the same) | pass at 19.2 ns, RTL and netlist (run fixes-01) |
| Setup, func SS / TT / FF | met, goal +20 ps (fast grade +10 ps) | +115.1 / +243.7 / +294.0 ps | +42.3 / +171.0 / +221.3 ps | +56.6 / +220.6 / +274.8 ps |
| Setup, scan SS / TT / FF | met | +186.8 / +340.2 / +422.5 ps | the same | +184.1 / +341.0 / +424.0 ps |
| Hold, both modes, FF / SS / TT | met, goal +3 ps | +5.7 / +16.4 / +12.1 ps | the same | +5.5 / +20.4 / +11.5 ps |
| core_clk skew, insertion and lane end, SS | 80 ps and 350 ps (derivative 330 ps, lane end 300 ps) | 42.1 ps, 197.3 to 272.1 ps, 254.6 ps | the same | 43.1 ps, 217.8 to 301.2 ps, 266.2 ps |
| rx_clk0 / rx_clk1 skew and insertion, SS | 80 ps, 350 ps | 7.3 / 16.9 ps, 149.6 / 148.3 ps | the same | 7.7 / 12.7 ps, 151.7 / 170.4 ps |
| hclk skew and insertion, SS | 80 ps, 350 ps | 3.6 ps, 67.4 ps | the same | 2.5 ps, 89.2 ps |
| Gray buses, worst datapath and spread | 640 ps, 200 ps | 140.6 ps, 35.0 ps | the same | 137.4 ps, 13.5 ps |
| SLVT share of cells | at most 25% | 7.6% | the same | 5.1% |
| Static IR drop per rail, 5 mW a SRAM (estimate) | at most 3% | 1.11% | 1.16% | 1.51% |
| Power on the workload, TT (estimate) | goal 76.5 mW, fast 84.5 mW, derivative 133 mW | 75.18 mW | 79.46 mW | 130.55 mW |
| Cell area | goal 9,900 um2, derivative 11,780 um2 | 9,634.1 um2 | the same | 11,394 um2 |
| Die, fixed at RTL freeze | at most 26,409 um2, derivative 37,363 um2 | 318.60 x 82.89 um | the same | 380.16 x 98.28 um |
| Hold buffers | at most 1,000, derivative 1,300 | 708 | the same | 1,182 |
| Global-routing overflow | 0 | 0 | the same | 2 M6 edges, one track each |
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

CI calls it through `.ci/run`. It runs the sign-off command's lock, design and bench checks of the base at
both grades, with coverage and mutants at the standard grade. Then it runs the flow through global placement
at the fast grade, the equivalence of the placed netlist with the RTL, the early constraint checks and the
floorplan and scan check, and the same for the derivative. On a clean clone of 81354a3, with only PATH and
an empty HOME, it passed 11 of 11 steps in 13 min 46 s beside a sign-off run.

| Target | What it does |
|---|---|
| `make signoff` | from a clean checkout: the base layout and its sign-off at both grades, then the derivative's layout and sign-off, each with its own checks and power report (78 min for a fresh clone of 8184b57) |
| `make handoff` | after `make signoff`, the base's views of both grades, read back and compared with release 1.4's tables, with the ppm runs |
| `make speed-profile`, `make port-arrivals` | slack by class of path, port registers' arrivals |
| `make power-report` | power by group and the hold-buffer count of a sign-off run |
| `make ppm-runs`, `make bench-long` | the long ppm runs and the run beyond the tolerated skew, outside CI |
| `make picture`, `make maps` | the routed layout picture, the placement and congestion maps |

Every layout target runs on the derivative as `deep-TARGET` or with `LAYOUT=deep`. A release is
`make signoff` and `make handoff` on a fresh clone, then `signoff run CONFIG --release` with each grade's
configuration. doc/integration.rst describes the views. ECO 3's targets (release 1.4.1) are outside
`make signoff` and CI, and run at commit 8f5e825.

## Status

The figures above are those of run fixes-01 (sources e752efb, record 8184b57), and the fresh clone of 8184b57
rebuilt both layouts with the same checksums and gave SIGNOFF PASS for all three configurations (run
fixes-01-fresh). Its `make signoff` ended with rc 2 from the derivative's pending global-route check alone.

Closed:

- Three faults are mended in the RTL of the base and the derivative: NAKs for TLPs cut after their header or
  sequence dword and for aborted duplicate and out-of-order TLPs, and a non-posted credit flag that counts
  one data credit a TLP. Each has a testbench case that fails on the RTL before the mend, and the standard
  configuration's faults check brings each back and sees the bench fail (record "Fixes 01").
- Release 1.5's base layout gives SIGNOFF PASS at both grades, with the exactly-full guard in its sources.
  Its grid has an M5 pair at each SRAM halo's edge, which took the IR drop from 3.07% to 1.11%.
- The derivative's new layout with the same mends gives SIGNOFF PASS.
- Release 1.4.1 (f44bd19) stays as released: it and releases 1.0 to 1.4 carry the three faults as errata
  (doc/releases.rst).

Open:

- Release 1.5 is not released. `make handoff` built and read back its views in the working build of
  81354a3: the abstract is release 1.4's, the read-back slack is within 0.000 ps of sign-off at both grades,
  one set of timing models serves both grades (1,460 arcs at SS moved by more than 2 ps against release
  1.4's), and the ppm runs passed 6 of 6 on the shipped netlist at each grade. The release runs, the
  integration notes' section for it and a fresh clone's hand-off were not made, so release 1.4.1 is still
  the release to ship.
- The derivative's global routing leaves two M6 edges one track over capacity (signoff/pending; four in
  run deep-01). Run deep-02 finds the cause in the replay read path's placement and multiplexer grouping.
  Its hold buffers (1,182, limit 1,300) sit mainly at the SRAM inputs, from the SRAM model's 50 ps hold.
  Its bench list took 40 s beside other jobs, at the 40 s guideline.
- The protocol models' message model still rolls back after every failed TLP, including one that was never
  written, so it does not check the narrower receive rollback (specification, "Protocol models").

## Release history

[doc/releases.rst](doc/releases.rst) gives each release's commit, what it changed and how to rebuild it,
newest first, and the repository's layout.
