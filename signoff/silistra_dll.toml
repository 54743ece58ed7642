include = ["signoff/silistra_dll.limits.toml", "signoff/silistra_dll_layout.toml"]
name = "silistra_dll"
design = "design.json"

# BASE LAYOUT, RELEASE 1.5
[files]
synth = "build/synth/silistra_dll.v"
def = "build/flow/results/asap7/silistra_dll/base/6_final.def"
gds = "build/flow/results/asap7/silistra_dll/base/6_final.gds"

# STANDARD GRADE, 1.25 GHZ
[[mode]]
name = "func"
sdc = ["constraints/silistra_dll_func.sdc"]
vars = { SPEED_GRADE = "standard" }

[[mode]]
name = "scan"
sdc = ["constraints/silistra_dll_scan.sdc"]
vars = { SPEED_GRADE = "standard" }

# FAULTS IN THE PROJECT'S OWN CHECKS
[[fault]]
name = "gray_bit_detour"
build = "python3 tests/faults/detour_gray_net.py build/flow/results/asap7/silistra_dll/base/6_final.spef 'u_lane_rx1.u_sync_write_gray.stage1_q[2]' --cap-ff 60"
needs = ["build/flow/results/asap7/silistra_dll/base/6_final.def", "build/flow/results/asap7/silistra_dll/base/6_final.spef"]
command = "make gray-report"
says = "u_lane_rx1.write_gray_q: spread"
release = true

[[fault]]
name = "slvt_heavy_repair"
build = "python3 tests/faults/slvt_swap.py build/flow/results/asap7/silistra_dll/base/6_final.def"
needs = ["build/flow/results/asap7/silistra_dll/base/6_final.def"]
command = "make vt-share"
says = "vt_share: FAIL: SLVT share"

[[fault]]
name = "rvt_clock_tree"
build = "python3 tests/faults/rvt_clock_tree.py build/flow/results/asap7/silistra_dll/base/6_final.def"
needs = ["build/flow/results/asap7/silistra_dll/base/6_final.def"]
command = "make clock-report"
says = "clock rows miss a limit"
release = true

[[fault]]
name = "rx_buffer_count_no_reset"
patch = "tests/faults/rx_buffer_count_no_reset.patch"
command = "make xcheck-rtl"
says = "XCHECK FAIL tl_rx_valid"

[[fault]]
name = "open_scan_enable"
build = "python3 tests/faults/rewire_pin.py build/flow/results/asap7/silistra_dll/base/6_final.v 'u_rx_buffer.fifo_count_q[0]' SE"
needs = ["build/flow/results/asap7/silistra_dll/base/6_final.v"]
command = "make xcheck-final"
says = "XCHECK FAIL tl_rx_valid"

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/rewire_pin.py build/flow/results/asap7/silistra_dll/base/6_final.v u_ahb_slave.req_toggle SE --net \"1'b0\""
needs = ["build/flow/results/asap7/silistra_dll/base/6_final.v"]
command = "make scan-shift"
says = "SCAN FAIL chain 15 (hclk)"

[[fault]]
name = "macro_off_south_edge"
build = "python3 tests/faults/lift_macro.py build/flow/results/asap7/silistra_dll/base/3_place.odb.def u_rx_buffer.u_mem_high.u_macro"
needs = ["build/flow/results/asap7/silistra_dll/base/2_floorplan.odb.def", "build/flow/results/asap7/silistra_dll/base/3_place.odb.def"]
command = "make ci-floorplan PLACED_DEF=build/flow/results/asap7/silistra_dll/base/3_place.odb.def"
says = "FAIL  u_rx_buffer.u_mem_high.u_macro is flush with the south edge"

[[fault]]
name = "region_without_spares"
build = "python3 tests/faults/drop_spares.py build/flow/results/asap7/silistra_dll/base/3_place.odb.def lane1"
needs = ["build/flow/results/asap7/silistra_dll/base/2_floorplan.odb.def", "build/flow/results/asap7/silistra_dll/base/3_place.odb.def"]
command = "make ci-floorplan PLACED_DEF=build/flow/results/asap7/silistra_dll/base/3_place.odb.def"
says = "FAIL  spares: 0 groups in region lane1"

[[fault]]
name = "unbalanced_chains"
build = "python3 tests/faults/move_chain_segment.py build/flow/results/asap7/silistra_dll/base/3_place.odb.def"
needs = ["build/flow/results/asap7/silistra_dll/base/2_floorplan.odb.def", "build/flow/results/asap7/silistra_dll/base/3_place.odb.def"]
command = "make ci-floorplan PLACED_DEF=build/flow/results/asap7/silistra_dll/base/3_place.odb.def"
says = "FAIL  core chains balanced"

# FAULTS IN THE BENCH
# A lane that never repeats a skip word passed release 1.0's ppm runs. ppm_minus reads the repeat counters
# and must fail.
[[fault]]
name = "fill_low_tied"
build = "python3 tests/faults/tie_fill_low.py rtl/lane_rx.sv"
fails = "bench"

# FAULTS IN THE BENCH, COUNTER 9
# Release 1.3's rule, under which counter 9 also counted reserved DLLP types with good CRCs
[[fault]]
name = "reserved_type_counted"
build = "python3 tests/faults/count_reserved.py rtl/rx_dll.sv"
fails = "bench"

# FAULTS IN THE BENCH, TRANSMIT INTAKE
# Release 1.4's intake, which took a TLP into an exactly full replay buffer; tx_replay's size checks must fail.
[[fault]]
name = "exactly_full_taken"
build = "python3 tests/faults/drop_full_guard.py rtl/silistra_dll.sv"
fails = "bench"

# FAULTS IN THE BENCH, RECEIVE NAKS AND THE NON-POSTED FLAG
# Each brings back a fault of release 1.4.1's RTL. The rx_link run must fail on the first two, which leave a
# cut TLP without a NAK, and the framing run on the third.
[[fault]]
name = "abort_after_first_beat"
patch = "tests/faults/abort_after_first_beat.patch"
fails = "bench"

[[fault]]
name = "nak_only_written"
patch = "tests/faults/nak_only_written.patch"
fails = "bench"

[[fault]]
name = "np_flag_sixteen_credits"
patch = "tests/faults/np_flag_sixteen_credits.patch"
fails = "bench"

# RELEASE 1.5 GOALS, STANDARD GRADE (RELEASE 1.4'S)
# Each goal's reason is on the line above it. The hold-buffer count (at most 1,000) and the SLVT share (at
# most 25%) are goals of the own checks that make signoff runs.

# Release 1.3 drew 75.0 mW (an estimate on the SRAM model); a layout closed at 1.375 GHz costs leakage
# and larger cells. 76.5 mW agrees with the fast grade's 84.5 mW, since 1.1 x 76.5 is 84.2.
[[goal]]
figure = "power_mw"
max = 76.5

# Release 1.3 covered 9,580 um2; sizing and SLVT for the fast grade need about 3% more.
[[goal]]
figure = "cell_area_um2"
max = 9900

# 20 ps of setup slack at 800 ps, as in release 1.3, leaves room for a later metal fix.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# 3 ps of hold slack, as in release 1.3, for the same reason.
[[goal]]
figure = "hold_slack_ns"
min = 0.003
