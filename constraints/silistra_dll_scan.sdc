# CLOCKS
# In scan shift every clock runs at 100 MHz from its own port, in either speed grade (SPEED_GRADE, as in
# the functional constraints).
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ni {standard fast}} {
  error "SPEED_GRADE $::env(SPEED_GRADE) is neither standard nor fast"
}
set period 10000
set budget [expr {0.25 * $period}]
foreach clock {core_clk rx_clk0 rx_clk1 hclk} {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# MODE
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test_mode holds every reset_sync output inactive.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS BY CLOCK
# Chains 0 to 12 shift on core_clk, 13 on rx_clk0, 14 on rx_clk1 and 15 on hclk.
set port_groups {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12}
    {tl_rx_ready tl_tx_valid tl_tx_data[*] tl_tx_sop tl_tx_eop tl_tx_dwen[*] rtr_ready}
    {tx0_data[*] tx0_ctrl[*] tx1_data[*] tx1_ctrl[*] tl_rx_valid tl_rx_data[*] tl_rx_sop tl_rx_eop tl_rx_dwen[*]
     tl_tx_ready tl_tx_credit_* rtr_valid rtr_data[*] rtr_sop rtr_eop rtr_next rtr_dwen[*]}
  rx_clk0 {13} {rx0_data[*] rx0_ctrl[*]} {}
  rx_clk1 {14} {rx1_data[*] rx1_ctrl[*]} {}
  hclk {15} {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} {hrdata[*] hreadyout hresp}
}
foreach {clock chains inputs outputs} $port_groups {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports [concat $inputs [lmap chain $chains {string cat scan_in\[ $chain \]}]]]
  set outputs [get_ports [concat $outputs [lmap chain $chains {string cat scan_out\[ $chain \]}]]]
  set_input_delay {*}$outside -min 0 $inputs
  set_input_delay {*}$outside -max $budget $inputs
  set_output_delay {*}$outside -min 0 $outputs
  set_output_delay {*}$outside -max $budget $outputs

  # scan_en and test_mode reach every domain, so each clock gets its share of the period.
  set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -max $budget -add_delay [get_ports {scan_en test_mode}]
}

# RESETS
# Asynchronous resets: each reset port reaches only the clear pins of reset_sync flops, through the AND
# gates that join core_rst_n to the other domains. The bound keeps the assertion within a period of every
# domain, and hold is cut because the release is synchronized.
set reset_ports [get_ports {core_rst_n rx_rst0_n rx_rst1_n hresetn}]
set reset_clears [get_pins {u_rst_*.stage1_q*/RESETN u_rst_*.stage2_q*/RESETN}]
set_max_delay 640 -ignore_clock_latency -from $reset_ports -to $reset_clears
set_false_path -hold -from $reset_ports -to $reset_clears

# ELASTIC BUFFERS
foreach lane {0 1} {
  # Gray write pointer into a two-flop synchronizer on core_clk. One bit changes at a time, so the bound
  # keeps the bits within a core period of each other, and hold is cut.
  set first_stage [get_pins u_lane_rx$lane.u_sync_write_gray.stage1_q*/D]
  set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stage
  set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stage

  # Gray read pointer back into the recovered clock's domain, as above.
  set first_stage [get_pins u_lane_rx$lane.u_sync_read_gray.stage1_q*/D]
  set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stage
  set_false_path -hold -from [get_clocks core_clk] -to $first_stage

  # Lane in-reset flag into a two-flop synchronizer on core_clk. It is a level, so hold is cut.
  set first_stage [get_pins u_lane_rx$lane.u_sync_reset.stage1_q*/D]
  set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stage
  set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stage

  # Gray count of dropped skip words into a two-flop synchronizer on core_clk, as the write pointer.
  set first_stage [get_pins u_lane_rx$lane.u_sync_drop_gray.stage1_q*/D]
  set_max_delay 640 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to $first_stage
  set_false_path -hold -from [get_clocks rx_clk$lane] -to $first_stage

  # Buffer words are read on core_clk only once the synchronized write pointer shows them written, two
  # core edges or more after the write, so the read mux needs only a bound and hold is cut.
  set words [get_pins u_lane_rx$lane.g_entry*word_q*/CLK]
  set_max_delay 640 -ignore_clock_latency -from $words -to [get_clocks core_clk]
  set_false_path -hold -from $words -to [get_clocks core_clk]
}

# REGISTER HANDSHAKE
# test_mode holds the core-in-reset flag, so it needs no bound in scan shift.

# Request toggle into a two-flop synchronizer on core_clk: hold is cut.
set first_stage [get_pins u_csr.u_req_sync.stage1_q*/D]
set_max_delay 640 -ignore_clock_latency -from [get_clocks hclk] -to $first_stage
set_false_path -hold -from [get_clocks hclk] -to $first_stage

# Held request: address, direction and write data stay still from before the toggle flips until the
# acknowledge returns, and core_clk loads them only on the synchronized toggle, so hold is cut.
set held [get_pins {u_ahb_slave.addr_word*/CLK u_ahb_slave.req_write*/CLK u_ahb_slave.req_wdata*/CLK}]
set_max_delay 640 -ignore_clock_latency -from $held -to [get_clocks core_clk]
set_false_path -hold -from $held -to [get_clocks core_clk]

# Acknowledge toggle into a two-flop synchronizer on hclk: hold is cut.
set first_stage [get_pins u_ahb_slave.u_ack_sync.stage1_q*/D]
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stage
set_false_path -hold -from [get_clocks core_clk] -to $first_stage

# Held acknowledge: read data and error stay still until the next request, and hclk takes them only on
# the synchronized toggle, so hold is cut.
set held [get_pins {u_csr.ack_rdata*/CLK u_csr.ack_error*/CLK}]
set_max_delay 640 -ignore_clock_latency -from $held -to [get_clocks hclk]
set_false_path -hold -from $held -to [get_clocks hclk]
