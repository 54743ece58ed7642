# Release 1.3.1 (ECO 2): release 1.3's layout changed in metal alone, so that counter 9 counts only DLLPs whose
# CRC fails, with revision 0x1301. make eco-src writes the patched copy in build/eco2/src, and make signoff
# builds the layout in build/eco2/flow from release 1.3's. The locked limits are release 1.3's.
include = "signoff/silistra_dll.limits.toml"
name = "silistra_dll-eco2"
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/silistra_dll.v"
def = "build/eco2/flow/results/asap7/silistra_dll/base/6_final.def"
gds = "build/eco2/flow/results/asap7/silistra_dll/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/silistra_dll_func.sdc"]

[[mode]]
name = "scan"
sdc = ["build/eco2/src/constraints/silistra_dll_scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# A metal-only change keeps every cell, fill included, where it stands, and the pins and outline with it.
# The start is release 1.3's routed DEF, since sign-off can't read the router's database.
[frozen]
start = "build/flow/results/asap7/silistra_dll/base/6_final.def"
keep = ["base_layers", "pins", "outline"]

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


# FAULTS IN THE OWN CHECKS
# A spare that takes part in logic without being in the change's list of used spares
[[fault]]
name = "unlisted_spare"
build = "python3 tests/faults/use_spare.py build/eco2/flow/results/asap7/silistra_dll/base/6_final.def spare_bandwest_3_inv_1/Y _57901_/A3"
needs = ["build/flow/results/asap7/silistra_dll/base/2_floorplan.odb.def", "build/eco2/flow/results/asap7/silistra_dll/base/6_final.def", "build/eco2/metal/spares_used.txt"]
command = "make eco-floorplan"
says = "FAIL  spares: every used spare is in the list of used spares (1 not: spare_bandwest_3_inv_1)"

# FAULTS IN THE BENCH
# Release 1.3's counting of reserved DLLP types in release 1.3.1's RTL
[[fault]]
name = "reserved_type_counted"
build = "python3 tests/faults/count_reserved.py build/eco2/src/rtl/rx_dll.sv"
needs = ["build/eco2/src/rtl/rx_dll.sv"]
fails = "bench"

# ECO 2 GOALS
# Release 1.3's goals stay: +20 ps setup and +3 ps hold, so that a later fix has room, 75.5 mW on the
# workload at the typical corner (an estimate, since it rests on the SRAM model) and 9,700 um2 of cells.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "power_mw"
max = 75.5

[[goal]]
figure = "cell_area_um2"
max = 9700

# A metal-only change moves and resizes no cell.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change rewires three nets: revision bit 0 (from its TIELO to the spare TIEHI beside it), the inverted
# output of u_rx_dll.dllp_fc_q, which loses the AO32's input, and the new net from the spare TIELO to that
# input. No other net gains or loses a pin. cells_added has no goal: the frozen check's netlists leave out
# cells with no connection, so it counts the spares that gain one (2) and cells_removed the tie that loses
# its only one (1), although no cell is added or removed.
[[goal]]
figure = "nets_rerouted"
max = 3
