# Run as the flow's run step on 6_1_fill.odb, which it writes back in place. HOLD_SPEF names the folder of
# sign-off's extraction of the same layout. The first pass runs on the layout's own SDC, and HOLD_SDC names
# the shift-mode constraints, copied beside the layout, for a second pass.
source $::env(SCRIPTS_DIR)/load.tcl
# The port budgets of the shift-mode constraints count from the clock tree's mean arrival, which they
# take only once the tree is marked as built. Without it they time the ports against ideal clocks, and
# hold repair pads every input.
set ::clock_tree_built 1
set mode_sdc 6_1_fill.sdc
if {[info exists ::env(HOLD_SDC)]} {
  set mode_sdc $::env(HOLD_SDC)
}
load_design 6_1_fill.odb $mode_sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] region_groups.tcl]

set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# The flow's own extraction puts the gated branches of the clock tree up to 9 ps early at the fast
# corner against sign-off's, so hold that the routed repair met can still miss there. This stage times
# the routed layout on sign-off's parasitics of each corner and mends hold alone.
read_spef -corner slow $::env(HOLD_SPEF)/SS.spef
read_spef -corner fast $::env(HOLD_SPEF)/FF.spef
puts "Hold ECO start, sign-off parasitics:"
report_worst_slack -max
report_worst_slack -min

# Every cell in place is locked and held, so that repair only inserts buffers and the placer moves only
# those.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
remove_fillers
set locked {}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental

# HOLD
# Only the shift constraints give the scan ports their budgets, so the second pass runs on them, on the
# scan ports and chain links alone. Padded there for shift-mode hold, the functional outputs lost 25 ps
# of functional setup (tx1_ctrl[3]), while sign-off met their shift-mode hold without it.
if {$mode_sdc != "6_1_fill.sdc"} {
  set functional_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend functional_inputs $port
    }
  }
  set functional_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend functional_outputs $port
    }
  }
  set_false_path -hold -from $functional_inputs
  set_false_path -hold -to $functional_outputs
  utl::info FLW 971 "Shift pass: hold from [llength $functional_inputs] functional inputs and to [llength $functional_outputs] outputs left to sign-off."
}
repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
join_region_groups
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# ROUTING
# The nets on the new buffers lose their wires and are routed again. The router keeps all others.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 970 "Hold ECO on $mode_sdc: [llength $added] buffers added, [dict size $touched] nets routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
