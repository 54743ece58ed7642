source [file join [file dirname [info script]] region_groups.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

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
report_port_buffers "After the repairs behind the tree"
