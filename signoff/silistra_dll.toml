include = "signoff/silistra_dll.limits.toml"
design = "design.json"

[files]
synth = "build/synth/silistra_dll.v"
def = "build/flow/results/asap7/silistra_dll/base/6_final.def"
gds = "build/flow/results/asap7/silistra_dll/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/silistra_dll_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/silistra_dll_scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset ports, each into reset_sync chains beside its pin"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "hresetn"]
modes = ["scan"]
reason = "in scan shift test_mode holds every reset_sync output inactive, so the reset ports reach no logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray_q", "u_lane_rx*.read_gray_q"]
reason = "elastic buffer pointers in Gray code, one bit changing at a time, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.drop_gray_q"]
reason = "each lane's 2-bit Gray count of dropped skip words, one bit changing at a time and at most one step a recovered-clock period, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.in_reset_q", "u_rst_core.stage4_q"]
reason = "lane in-reset flags into core_clk and the core-in-reset flag into hclk, levels held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle", "u_csr.ack_toggle"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.g_entry*word_q"]
reason = "elastic buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.addr_word", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata", "u_csr.ack_rdata", "u_csr.ack_error"]
reason = "request and acknowledge held still while their toggle is in flight, loaded on the synchronized toggle"

# INPUTS THAT NOTHING READS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register is wider than 16 bits, so the upper half of the write data is not stored"

[[allow]]
what = "unread_input"
names = ["tl_tx_dwen[0]"]
reason = "every transmit beat carries its low dword (dwen 01 or 11), so only dwen[1] is read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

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

# FAULTS IN THE BENCH
# A lane that never repeats a skip word passed release 1.0's ppm runs. ppm_minus reads the repeat counters
# and must fail.
[[fault]]
name = "fill_low_tied"
build = "python3 tests/faults/tie_fill_low.py rtl/lane_rx.sv"
fails = "bench"

# RELEASE 1.3 GOALS
# Release 1.2 drew 75.1 mW on the workload at the typical corner (an estimate, since it rests on the SRAM
# model); the goal leaves 0.4 mW for the spares' leakage and a new placement. Its cells covered 9,509.6 um2,
# and the spares and revision ties need about 2% more. Its slack goals of +20 ps setup and +3 ps hold stay,
# so that a later ECO has room. The hold-buffer count, overflow and region densities are goals of the own
# checks that make signoff runs.
[[goal]]
figure = "power_mw"
max = 75.5

[[goal]]
figure = "cell_area_um2"
max = 9700

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.003
