include = ["signoff/silistra_dll_deep.limits.toml", "signoff/silistra_dll_layout.toml"]
name = "silistra_dll_deep"
design = "design_deep.json"

# DEEP-BUFFER DERIVATIVE LAYOUT
# The same sources with the top's DEEP_BUFFERS parameter set by the design file's define, laid out in a
# build folder of its own from the same flow scripts.
[files]
synth = "build/deep/synth/silistra_dll.v"
def = "build/deep/flow/results/asap7/silistra_dll/base/6_final.def"
gds = "build/deep/flow/results/asap7/silistra_dll/base/6_final.gds"

# STANDARD GRADE, 1.25 GHZ
[[mode]]
name = "func"
sdc = ["constraints/silistra_dll_func.sdc"]
vars = { SPEED_GRADE = "standard" }

[[mode]]
name = "scan"
sdc = ["constraints/silistra_dll_scan.sdc"]
vars = { SPEED_GRADE = "standard" }

# DERIVATIVE GOALS
# Each goal's reason is on the line above it. Power and cell area follow from the first layout (runs/deep-01.rst).

# The first layout drew 130.35 mW (an estimate on the SRAM model), the plan's 130 mW. 2% over it leaves room
# for the closure's sizing, as release 1.4's goal did over release 1.3.
[[goal]]
figure = "power_mw"
max = 133

# The first layout covered 11,434 um2 of cells; 3% over it, as release 1.4 allowed for sizing and SLVT.
[[goal]]
figure = "cell_area_um2"
max = 11780

# 20 ps of setup slack at 800 ps, as in release 1.4, leaves room for a later metal fix.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# 3 ps of hold slack, as in release 1.4, for the same reason.
[[goal]]
figure = "hold_slack_ns"
min = 0.003
