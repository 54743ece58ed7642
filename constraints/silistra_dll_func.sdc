# SPEED GRADE
# One layout is sold at two core clocks. SPEED_GRADE names the grade (standard where it is not set), and the
# table gives each grade's periods: core_clk, then the recovered clocks at their fast end, +300 ppm.
set grade_periods {
  standard {800    799.76}
  fast     {727.27 727.05}
}
set grade standard
if {[info exists ::env(SPEED_GRADE)]} {
  set grade $::env(SPEED_GRADE)
}
if {![dict exists $grade_periods $grade]} {
  error "SPEED_GRADE $grade is neither standard nor fast"
}
lassign [dict get $grade_periods $grade] core_period rx_period

# CORE_CLK
# Setup uncertainty stays 24 ps in the fast grade too (3.3% of its period), the specification's least.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RX_CLK0 AND RX_CLK1
create_clock -name rx_clk0 -period $rx_period [get_ports rx_clk0]
create_clock -name rx_clk1 -period $rx_period [get_ports rx_clk1]
set_clock_uncertainty -setup 24 [get_clocks {rx_clk0 rx_clk1}]
set_clock_uncertainty -hold 8 [get_clocks {rx_clk0 rx_clk1}]

# HCLK
set h_period 2500
create_clock -name hclk -period $h_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional mode: the clock gates and the scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers pass their resets.
set_case_analysis 0 [get_ports test_mode]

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

# LANE 0
# Lane budgets count from the recovered clock and core_clk at the pins, so they take no reference pin.
set_input_delay -clock rx_clk0 -min 60 [get_ports {rx0_data[*] rx0_ctrl[*]}]
set_input_delay -clock rx_clk0 -max 360 [get_ports {rx0_data[*] rx0_ctrl[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {tx0_data[*] tx0_ctrl[*]}]
set_output_delay -clock core_clk -max 320 [get_ports {tx0_data[*] tx0_ctrl[*]}]

# LANE 1
set_input_delay -clock rx_clk1 -min 60 [get_ports {rx1_data[*] rx1_ctrl[*]}]
set_input_delay -clock rx_clk1 -max 360 [get_ports {rx1_data[*] rx1_ctrl[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {tx1_data[*] tx1_ctrl[*]}]
set_output_delay -clock core_clk -max 320 [get_ports {tx1_data[*] tx1_ctrl[*]}]

# TRANSACTION LAYER
set core_outside [at_mean_arrival core_clk]
set tl_inputs [get_ports {tl_rx_ready tl_tx_valid tl_tx_data[*] tl_tx_sop tl_tx_eop tl_tx_dwen[*]}]
set tl_outputs [get_ports {tl_rx_valid tl_rx_data[*] tl_rx_sop tl_rx_eop tl_rx_dwen[*] tl_tx_ready tl_tx_credit_*}]
set_input_delay {*}$core_outside -min 0 $tl_inputs
set_input_delay {*}$core_outside -max 280 $tl_inputs
set_output_delay {*}$core_outside -min 0 $tl_outputs
set_output_delay {*}$core_outside -max 280 $tl_outputs

# ROUTER
set rtr_outputs [get_ports {rtr_valid rtr_data[*] rtr_sop rtr_eop rtr_next rtr_dwen[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports rtr_ready]
set_input_delay {*}$core_outside -max 280 [get_ports rtr_ready]
set_output_delay {*}$core_outside -min 0 $rtr_outputs
set_output_delay {*}$core_outside -max 280 $rtr_outputs

# AHB-LITE
set h_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$h_outside -min 0 $ahb_inputs
set_input_delay {*}$h_outside -max 1250 $ahb_inputs
set_output_delay {*}$h_outside -min 0 $ahb_outputs
set_output_delay {*}$h_outside -max 1250 $ahb_outputs

# TEST
# Chains 0 to 12 shift on core_clk, 13 on rx_clk0, 14 on rx_clk1 and 15 on hclk.
set rx0_outside [at_mean_arrival rx_clk0]
set rx1_outside [at_mean_arrival rx_clk1]
set chains [list \
  $core_outside [expr {0.25 * $core_period}] {0 1 2 3 4 5 6 7 8 9 10 11 12} \
  $rx0_outside [expr {0.25 * $rx_period}] {13} \
  $rx1_outside [expr {0.25 * $rx_period}] {14} \
  $h_outside [expr {0.25 * $h_period}] {15}]
foreach {outside budget numbers} $chains {
  set chain_in [get_ports [lmap chain $numbers {string cat scan_in\[ $chain \]}]]
  set chain_out [get_ports [lmap chain $numbers {string cat scan_out\[ $chain \]}]]
  set_input_delay {*}$outside -min 0 $chain_in
  set_input_delay {*}$outside -max $budget $chain_in
  set_output_delay {*}$outside -min 0 $chain_out
  set_output_delay {*}$outside -max $budget $chain_out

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
# Core-in-reset flag into a two-flop synchronizer on hclk. It is a level, so hold is cut.
set first_stage [get_pins u_ahb_slave.u_core_rst_sync.stage1_q*/D]
set_max_delay 640 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stage
set_false_path -hold -from [get_clocks core_clk] -to $first_stage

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
