# The rules that every layout of the level shares: the base layout's at both speed grades
# (signoff/silistra_dll.toml and signoff/silistra_dll_fast.toml) and the deep-buffer derivative's
# (signoff/silistra_dll_deep.toml). Each configuration names its own files.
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
