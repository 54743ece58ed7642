source [file join [file dirname [info script]] region_groups.tcl]

# SPARE FLOPS
# Held like the other spares now that the tree is built, since a held flop stops the tree builder.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# CONSTRAINTS BEHIND THE TREE
# The north and east port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] scan_reorder.tcl]

# RESET PORT BUFFERS
# Sign-off wants a buffer between every port and the logic. Setup repair at a 20 ps margin took out the
# one on hresetn, so the buffers on the reset ports are held from here on. The other ports' buffers stay
# free for hold repair, which inserts at the port.
foreach port {core_rst_n rx_rst0_n rx_rst1_n hresetn} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# FUNCTIONAL REPAIR
# Hold repair buffers only the ends that miss the margin, without padding those that meet it.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
join_region_groups
detailed_placement

# SHIFT HOLD
# Each SI takes the QN of its neighbour in the chain, a path that only scan shift times. With scan_en
# and test_mode at 1 those paths get their hold repair, and the functional case analysis then returns.
set_case_analysis 1 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_region_groups
detailed_placement

check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
