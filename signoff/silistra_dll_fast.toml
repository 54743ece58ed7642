include = ["signoff/silistra_dll.limits.toml", "signoff/silistra_dll_layout.toml"]
name = "silistra_dll_fast"
design = "design_fast.json"

# BASE LAYOUT, RELEASE 1.5
[files]
synth = "build/synth/silistra_dll.v"
def = "build/flow/results/asap7/silistra_dll/base/6_final.def"
gds = "build/flow/results/asap7/silistra_dll/base/6_final.gds"

# FAST GRADE, 1.375 GHZ
# The layout of signoff/silistra_dll.toml, timed and simulated at the fast grade's periods.
[[mode]]
name = "func"
sdc = ["constraints/silistra_dll_func.sdc"]
vars = { SPEED_GRADE = "fast" }

[[mode]]
name = "scan"
sdc = ["constraints/silistra_dll_scan.sdc"]
vars = { SPEED_GRADE = "fast" }

# RELEASE 1.5 GOALS, FAST GRADE (RELEASE 1.4'S)
# Each goal's reason is on the line above it. The locked limits allow 0.8 ns; these hold the grade's clocks.

# core_clk at 1.375 GHz
[[goal]]
figure = "period_ns"
max = 0.72728

# The recovered clocks at 1.375 GHz and +300 ppm
[[goal]]
figure = "period_rx_clk0_ns"
max = 0.72706

[[goal]]
figure = "period_rx_clk1_ns"
max = 0.72706

# 10 ps of setup slack at 727 ps leaves room for a later metal fix, as 20 ps does at 800 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# 3 ps of hold slack, as in the standard grade.
[[goal]]
figure = "hold_slack_ns"
min = 0.003

# The standard grade's 76.5 mW with dynamic power scaled by 1.1 (84.2 mW) and a little room; an estimate
# on the SRAM model.
[[goal]]
figure = "power_mw"
max = 84.5

# One layout, so the standard grade's area goal.
[[goal]]
figure = "cell_area_um2"
max = 9900
