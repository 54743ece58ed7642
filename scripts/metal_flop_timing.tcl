# Run as the flow's run step, one corner a session, on the extraction that scripts/metal_eco_timing.tcl wrote
# for the same layout and corner (SPEF). FLOPS lists each spare flop of the trial with the clock leaf net it
# joins and the register whose output it takes. REPORT gets the leaf's load and insertion, the skew of its
# clock and the flop's setup and hold slack, in fF and ps.
set_thread_count 4
set corner $::env(CORNER)
foreach lib $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(DESIGN)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set file [open $::env(FLOPS)]
set entries [split [string trim [read $file]] \n]
close $file
if {$entries == {}} {
  error "$::env(FLOPS) lists no spare flop."
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "No clock arrives at [get_full_name $pin]."
  }
  return $value
}

proc spread {pins edge} {
  set values [lsort -real [lmap pin $pins {arrival $pin $edge}]]
  return [list [lindex $values 0] [lindex $values end]]
}

proc slack {pin delay} {
  set value [get_property $pin slack_$delay]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "No path is timed into [get_full_name $pin] ($delay)."
  }
  return [format %+.1f $value]
}

# LEAF, CLOCK AND FLOP
# The leaf's insertion is the rising clock's late arrival at its register clock pins other than the spare
# flop's, first and last, and the flop's own follows. The clock's skew is the spread of its arrivals over
# all its register clock pins, late or early, whichever is wider.
set scene [sta::cmd_scene]
set rows {}
set paths {}
foreach entry $entries {
  lassign $entry flop_name leaf_name register_name
  set leaf [get_nets -quiet $leaf_name]
  if {[llength $leaf] != 1} {
    error "Leaf net $leaf_name is not in [file tail $::env(DESIGN)]."
  }
  set flop [get_cells -quiet $flop_name]
  if {[llength $flop] != 1} {
    error "Spare flop $flop_name is not in [file tail $::env(DESIGN)]."
  }
  set pin_cap [expr {[$leaf pin_capacitance $scene max] * 1e15}]
  set wire_cap [expr {[$leaf wire_capacitance $scene max] * 1e15}]

  set flop_pin [get_pins $flop_name/CLK]
  set sinks {}
  foreach pin [get_pins -of_objects $leaf -filter "direction==input && is_register_clock==1"] {
    if {$pin != $flop_pin} {
      lappend sinks $pin
    }
  }
  if {$sinks == {}} {
    error "Leaf net $leaf_name drives no register clock pin."
  }
  lassign [spread $sinks max] first last
  set clock [get_property [lindex $sinks 0] clocks]
  if {[llength $clock] != 1} {
    error "Leaf net $leaf_name carries [llength $clock] clocks."
  }
  set clock_name [get_name $clock]
  set registers [all_registers -clock $clock -clock_pins]
  lassign [spread $registers max] late_first late_last
  lassign [spread $registers min] early_first early_last
  set skew [expr {max($late_last - $late_first, $early_last - $early_first)}]

  # A spare flop whose clock pin is still on its group's tie, as at the start, has no timed path.
  set clock_net [get_nets -quiet -of_objects $flop_pin]
  set clock_net_name [expr {$clock_net == "" ? "no net" : [get_full_name $clock_net]}]
  if {$clock_net_name != $leaf_name && ![regexp {^spare_[a-z0-9]+_[0-9]+_low$} $clock_net_name]} {
    error "$flop_name CLK is on $clock_net_name, neither on $leaf_name nor on its group's tie."
  }
  if {$clock_net_name == $leaf_name} {
    set flop_arrival [format %.2f [arrival $flop_pin max]]
    set setup [slack [get_pins $flop_name/D] max]
    set hold [slack [get_pins $flop_name/D] min]
    lappend paths $flop_name
  } else {
    set flop_arrival -
    set setup -
    set hold -
  }
  lappend rows [format "%-24s %-28s %-8s %7.2f %7.2f %5d %8.2f %8.2f %8s %8.2f %8s %8s" $flop_name $leaf_name \
    $clock_name $pin_cap $wire_cap [llength $sinks] $first $last $flop_arrival $skew $setup $hold]
}

set report [open $::env(REPORT) w]
puts $report "[file tail $::env(DESIGN)] at $corner: leaf load in fF, insertion, skew and slack in ps"
puts $report [format "%-24s %-28s %-8s %7s %7s %5s %8s %8s %8s %8s %8s %8s" flop leaf clock pin_cap wire_cap \
  sinks first last flop skew setup hold]
puts $report [join $rows \n]
puts $report ""
close $report

# The flops' worst paths in full, for the record
foreach flop_name $paths {
  foreach delay {max min} {
    report_checks -path_delay $delay -to [get_pins $flop_name/D] -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1 >> $::env(REPORT)
  }
}
