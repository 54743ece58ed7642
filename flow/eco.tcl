# Run as the flow's run step on 5_route.odb, which it writes back in place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# GRAY POINTERS
# Sign-off bounds each pointer bit at 640 ps, and the project's report holds the bits of a bus within
# 200 ps of each other. On the routed wires every bit is held to 160 ps, which keeps both well inside.
# The bound is set only here, since one set before global routing moved the placement and the router.
foreach lane {0 1} {
  set_max_delay 160 -ignore_clock_latency -from [get_clocks rx_clk$lane] \
    -to [get_pins u_lane_rx$lane.u_sync_write_gray.stage1_q*/D]
  set_max_delay 160 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_pins u_lane_rx$lane.u_sync_read_gray.stage1_q*/D]
}

# TX OUTPUTS
# Repair sized some of the tx outputs' port buffers down to hold cells, which took about 20 ps off their
# setup slack. Here the hold cells are barred, and the outputs are timed against 45 ps more output delay,
# so that their port buffers are sized back up.
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_output_delay -clock core_clk -max 365 [get_ports {tx0_data[*] tx0_ctrl[*] tx1_data[*] tx1_ctrl[*]}]

# REPAIR ON EXTRACTED WIRES
# Cells are only resized, so that nothing new has to join a lane end's fence, and hold, slew and
# capacitance are left as routed. Fillers come out so that larger cells find room.
remove_fillers
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_buffering -skip_gate_cloning -skip_pin_swap} -skip_hold -skip_design
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
source [file join [file dirname [info script]] port_buffers.tcl]
report_port_buffers "After the repair on extracted wires"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
