Own-check faults: the clock report
==================================

Each of the project's own checks has a fault row in the sign-off configuration, which damages a copy
of the final layout or of the RTL and runs the check's make target on it. The clock report's row,
rvt_clock_tree, could not be run that way on the layouts built after the lane-end fences and taps of
f2129a2, because the report already fails on the clean layout (see below). We planted the same fault
by hand on the layout of route 02, on which the clean report passes.

The fault is a clock tree built from RVT buffers instead of LVT ones. tests/faults/rvt_clock_tree.py
swaps every clock buffer of the trunk, the taps, the tap delay buffers, the SRAM clocks and the trees
below them (2,336 cells) for the RVT cell of the same drive. Cells of one drive have the same pin
shapes at every threshold voltage, so the routed wires still meet the pins and the report extracts the
damaged DEF as it does a clean one. The report ran with the clock-report target's command and JOBS=2,
in about 4 minutes:

::

    mode  corner   clock      sinks  ins. min  ins. max    skew  lane  lane max  verdict
    func  slow     core_clk   15238     277.2     372.9    46.2    72     342.1  FAIL: insertion over 350.0, lane end over 280.0
    func  slow     rx_clk0      633     192.4     242.7    14.5    36     242.7  pass
    scan  slow     core_clk   15238     277.2     372.9    46.2    72     342.1  FAIL: insertion over 350.0, lane end over 280.0
    clock_report: FAIL: 2 of 24 clock rows miss a limit

==============================  ==========  ==========  ==========
core_clk, slow corner           Clean       RVT tree    Limit
==============================  ==========  ==========  ==========
insertion, latest sink          289.6 ps    372.9 ps    350 ps
skew                            33.6 ps     46.2 ps     80 ps
lane-end registers, latest      267.2 ps    342.1 ps    280 ps
==============================  ==========  ==========  ==========

Two other forms of the fault were tried first. RVT buffers below one column tap (clock_tap_3) raised
the core_clk skew only to 57.4 ps, within its limit. Swapping that tap's tree buffers for BUFx2 left
the routed wires short of the smaller cells' output pins, so the extraction wrote a SPEF that the
report could not read, and it failed with "can't be read" instead of on a limit.

On the layouts of the fence trials the clean report first stopped at a recovered clock:

::

    clock_report: FAIL: rx_clk1 has no clock tree: a net drives 35 clock pins and the port 12

The tree builder had hung 12 first-level buffers (7 on rx_clk0 in an earlier build) directly on the port,
and the report took any clock port with more than one load and over 64 registers for a missing tree. The
report now looks for registers on the port itself (commit 4494648), and the clean report passes on the
route-03 layout (runs/route-03.rst), so the fault row runs with the release bars.

The release run of runs/release-1.0.rst ran both release-only rows on the route-03 layout, and both failed
their checks as they should. The Gray-bus row stretches its net to 60 fF since then: at 30 fF the bus of the
route-03 layout, whose pointer drivers the ECO had sized up, stayed within its 200 ps spread, so the report
passed and the row was no fault.
