Route 02: the recorded sign-off run
====================================

The layout was built again from a clean build folder with `make layout` on the RTL of 4f7b975 and the
flow of 24bbe9f (synthesis to GDS in about ten minutes on eight threads), and the whole sign-off command
ran on it with --record (about 13 minutes on ten threads). Its figures are in runs/signoff.csv.

::

    PASS  slack        42 of 42 items passed, 202 s
    PASS  clocks       28 of 28 items passed, 714 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  rtl          7 of 7 items passed, 681 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  drc          3 of 3 items passed, 662 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  ir           2 of 2 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 775 s
    SIGNOFF PASS silistra_dll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (`make clock-report own-checks`) all passed:

::

    mode  corner   clock      sinks  ins. min  ins. max    skew  lane  lane max  verdict
    func  slow     core_clk   15238     218.9     289.6    33.6    72     267.2  pass
    func  slow     rx_clk0      633     156.3     192.1     9.9    36     189.5  pass
    func  slow     rx_clk1      633     155.2     195.6    12.9    36     185.9  pass
    func  slow     hclk          76      73.6      91.2     5.1     0         -  pass
    func  fast     core_clk   15238     132.2     172.6    20.6    72     161.5  pass
    clock_report: PASS

    u_lane_rx0.write_gray_q    worst 192.7 ps (limit 640), spread 47.9 ps (limit 200): pass
    u_lane_rx0.read_gray_q     worst 151.7 ps (limit 640), spread 26.9 ps (limit 200): pass
    u_lane_rx1.write_gray_q    worst 207.6 ps (limit 640), spread 67.1 ps (limit 200): pass
    u_lane_rx1.read_gray_q     worst 154.5 ps (limit 640), spread 22.2 ps (limit 200): pass
    vt_share: PASS: SLVT share 4.6%, limit 25%
    XCHECK PASS no control output unknown from core cycle 48 to 737
    SCAN PASS all 16 chains

================================  ==============  ============  =========
Figure                            Route 01        Route 02      Limit
================================  ==============  ============  =========
setup slack, func, SS             +31.0 ps        +49.1 ps      0
setup slack, scan, SS             +67.0 ps        +155.3 ps     0
hold slack, FF                    +6.9 ps         +8.0 ps       0
core_clk insertion, SS            264 ps          259 ps        350 ps
clock skew (sign-off's figure)    34 ps           29 ps         80 ps
static IR drop                    1.12%           1.11%         3%
power, workload, TT               80.3 mW         80.3 mW       none
placed instances                  48,520          48,429        none
synthesized cells                 39,922          40,010        96,000
================================  ==============  ============  =========

The clock report's skew is the spread of arrival times over every sink of the clock, SRAM clock pins
included, taken over the late arrivals and over the early ones. Its insertion columns give the earliest
early and the latest late arrival, so their difference also holds the 5% derates. The recovered-clock trees came out at about 195 ps of insertion against the planned
150 ps, within the 350 ps cap, and hold on the lane inputs is met. Slack on paths through the SRAMs rests
on the macro's typical-only view derated by 10% and is an estimate.

Global routing did not end with zero overflow. Its last pass reported 6 tracks of overflow on 6 gcell
edges, and no edge short of tracks.

Each such edge is one track over the routing reserve but within the physical tracks, and detailed routing
finished with no violation. The edges lie in a band at y of about 33 to 36 um and x of about 50 to 95 um,
over the frame parser's and lane 0's deskew storage, where placement is densest while the lane ends sit at
15 to 19%. Changes of clock layers, more routing iterations and padding near those gcells moved the count
between 2 and 10 without removing it. The fix at the cause is narrower lane ends in the floorplan or a
lower placement density, which was not run. The target of no overflow at global route is open.

The scan stitching names each scan_en tree net after its buffer and leaves the tie net of scan_out[0] with
the port's name. The clock-tree hook renames both kinds of net first, which cleared the structure and
equivalence failures of route 01; the stitching script itself still makes them.
