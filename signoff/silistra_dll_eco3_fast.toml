include = ["signoff/silistra_dll.limits.toml", "signoff/silistra_dll_layout.toml"]
name = "silistra_dll_eco3_fast"
design = "build/eco3/src/design_fast.json"

# RELEASE 1.4.1 LAYOUT
# The layout of signoff/silistra_dll_eco3.toml, timed and simulated at the fast grade's periods.
[files]
synth = "build/eco3/synth/silistra_dll.v"
def = "build/eco3/flow/results/asap7/silistra_dll/base/6_final.def"
gds = "build/eco3/flow/results/asap7/silistra_dll/base/6_final.gds"

# FAST GRADE, 1.375 GHZ
[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/silistra_dll_func.sdc"]
vars = { SPEED_GRADE = "fast" }

[[mode]]
name = "scan"
sdc = ["build/eco3/src/constraints/silistra_dll_scan.sdc"]
vars = { SPEED_GRADE = "fast" }

[frozen]
start = "build/flow/results/asap7/silistra_dll/base/6_final.def"
keep = ["base_layers", "pins", "outline"]

# RELEASE 1.4.1 GOALS, FAST GRADE
# Release 1.4's goals of the grade stay. The locked limits allow 0.8 ns; these hold the grade's clocks.
[[goal]]
figure = "period_ns"
max = 0.72728

[[goal]]
figure = "period_rx_clk0_ns"
max = 0.72706

[[goal]]
figure = "period_rx_clk1_ns"
max = 0.72706

# 10 ps of setup slack at 727 ps and 3 ps of hold, so that a later fix has room
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.003

# An estimate on the SRAM model, as in release 1.4's fast grade
[[goal]]
figure = "power_mw"
max = 84.5

[[goal]]
figure = "cell_area_um2"
max = 9900

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change routes 34 nets again: the revision bit's net, the AND5's early terms, the six
# fill-bit sums and the held count's test that the guard reads, the eight pointer outputs that the XORs
# read, the twelve nets between the new gates, and the tie nets of the five groups whose spares left them.
# cells_added and cells_removed count the revision tie pair, since the frozen check's netlists leave out a
# cell with no connection; they have no goal.
[[goal]]
figure = "nets_rerouted"
max = 34
