# Run as the flow's run step on 6_1_fill.odb, which it writes back in place. HOLD_SIGNOFF names sign-off's
# slack run of the same layout, and HOLD_MODE the mode of that run whose constraints a pass repairs: func
# first, then scan for a second pass.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# LIBRARIES AND LAYOUT
# Each library is read once, without a corner, and the slow ones first, so that the cells link to them.
# The fast library's XOR and XNOR cells have other arcs than the slow one's: linked to those, the slow corner
# read hold through them up to 56 ps off, while linked as here the fast corner reads it up to 6 ps off, on
# paths with over 60 ps of hold slack.
set read_files {}
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  if {$file ni $read_files} {
    read_liberty $file
    lappend read_files $file
  }
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] region_groups.tcl]

set block [ord::get_db_block]
set mode $::env(HOLD_MODE)

# SIGN-OFF CONSTRAINTS AND PARASITICS
# The flow's own extraction puts the gated branches of the clock tree up to 9 ps early at the fast corner
# against sign-off's, so hold that the routed repair met can still miss there. This stage times the layout
# as sign-off does and mends hold alone.
#
# Sign-off times each corner in a session of its own, where the port budgets take the register nearest that
# corner's mean clock arrival as their reference pin, so the pin differs by corner. Each corner is therefore
# a scene with a mode of its own, on the constraints and parasitics of sign-off's run. The SDC frozen after
# the tree names one pin for both corners, picked then on the flow's estimates. On sign-off's parasitics of
# release 1.2 it arrived 2.3 ps (FF) and 0.9 ps (SS) after sign-off's own, so the stream inputs' hold read
# that much better.
foreach {scene corner files} [list slow SS $::env(SLOW_LIB_FILES) fast FF $::env(FAST_LIB_FILES)] {
  read_spef -name $scene $::env(HOLD_SIGNOFF)/parasitics/$corner.spef
  set_mode $scene
  define_scene $scene -mode $scene -liberty $files -spef $scene

  # Sign-off writes its constraints in ns, and the libraries count in ps.
  set_cmd_units -time ns
  read_sdc -mode $scene $::env(HOLD_SIGNOFF)/timing/$mode/$corner/effective.sdc
  set_cmd_units -time ps

  # The shift pass repairs only the scan ports and chain links, and each mode takes the exceptions while it
  # is the mode of commands. Padded for shift-mode hold, the functional outputs lost 25 ps of functional
  # setup (tx1_ctrl[3]), while sign-off met their shift-mode hold without it.
  if {$mode == "scan"} {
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
  }
}
if {$mode == "scan"} {
  puts "Shift pass: hold from [llength $functional_inputs] functional inputs and to [llength $functional_outputs] outputs left to sign-off."
}
puts "Hold ECO start, sign-off constraints and parasitics:"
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
puts "Hold ECO in $mode mode: [llength $added] buffers added, [dict size $touched] nets routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source [file join [file dirname [info script]] port_buffers.tcl]
report_port_buffers "After the hold ECO in $mode mode"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
