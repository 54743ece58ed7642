include = ["signoff/silistra_dll.limits.toml", "signoff/silistra_dll_layout.toml"]
name = "silistra_dll_eco3"
design = "build/eco3/src/design.json"

# RELEASE 1.4.1 LAYOUT
# Release 1.4's routed layout changed in metal alone (ECO 3): the replay buffer's exactly-full guard and
# revision 0x1401. make eco-src writes the patched sources in build/eco3/src, and make signoff builds the
# layout in build/eco3/flow from release 1.4's.
[files]
synth = "build/eco3/synth/silistra_dll.v"
def = "build/eco3/flow/results/asap7/silistra_dll/base/6_final.def"
gds = "build/eco3/flow/results/asap7/silistra_dll/base/6_final.gds"

# STANDARD GRADE, 1.25 GHZ
[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/silistra_dll_func.sdc"]
vars = { SPEED_GRADE = "standard" }

[[mode]]
name = "scan"
sdc = ["build/eco3/src/constraints/silistra_dll_scan.sdc"]
vars = { SPEED_GRADE = "standard" }

# A metal-only change keeps every cell, fill included, where it stands, and the pins and outline with it.
# The start is release 1.4's routed DEF, since sign-off can't read the router's database.
[frozen]
start = "build/flow/results/asap7/silistra_dll/base/6_final.def"
keep = ["base_layers", "pins", "outline"]

# FAULTS IN THE OWN CHECKS
# A spare that takes part in logic without being in the change's list of used spares
[[fault]]
name = "unlisted_spare"
build = "python3 tests/faults/use_spare.py build/eco3/flow/results/asap7/silistra_dll/base/6_final.def spare_bandwest_3_inv_1/Y _57907_/B2"
needs = ["build/flow/results/asap7/silistra_dll/base/2_floorplan.odb.def", "build/eco3/flow/results/asap7/silistra_dll/base/6_final.def", "build/eco3/metal/spares_used.txt"]
command = "make eco-floorplan"
says = "FAIL  spares: every used spare is in the list of used spares (1 not: spare_bandwest_3_inv_1)"

# FAULTS IN THE BENCH
# Release 1.4's intake without the exactly-full guard, in release 1.4.1's RTL
[[fault]]
name = "exactly_full_taken"
build = "python3 tests/faults/drop_full_guard.py build/eco3/src/rtl/silistra_dll.sv"
needs = ["build/eco3/src/rtl/silistra_dll.sv"]
fails = "bench"

# RELEASE 1.4.1 GOALS, STANDARD GRADE
# Release 1.4's goals of the grade stay: 20 ps of setup and 3 ps of hold, so that a later fix has room,
# 76.5 mW on the workload at the typical corner (an estimate, since it rests on the SRAM model) and 9,900 um2
# of cells.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "power_mw"
max = 76.5

[[goal]]
figure = "cell_area_um2"
max = 9900

# A metal-only change moves and resizes no cell.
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
