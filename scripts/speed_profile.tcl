# Setup slack by class of path at one corner (SS, or CORNER), for one speed grade, on a placed, clock-built or
# routed layout. DESIGN is the DEF, GRADE standard or fast, REPORT the output. SPEF, where given, is read;
# otherwise the wires are estimated from the placement. CLOCKS=propagated times the built tree (and
# gives the clocks' mean arrivals and the port registers' arrivals against them); without it the clocks
# are ideal, as before the tree.
source [file join [file dirname [info script]] .. handoff kit.tcl]

foreach name {DESIGN GRADE REPORT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set ::env(SPEED_GRADE) $::env(GRADE)
set propagated [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"}]
set root [file dirname [file dirname [file normalize [info script]]]]

read_kit_lefs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_kit_liberty $corner
read_def $::env(DESIGN)
if {[info exists ::env(SPEF)]} {
  read_cleanly $::env(SPEF) {read_spef $::env(SPEF)}
  set wires "extracted ([file tail $::env(SPEF)])"
} else {
  source $platform/setRC.tcl
  # CLOCK_WIRES names the flow's own estimate of clock wires, which the repairs behind the tree use.
  if {[info exists ::env(CLOCK_WIRES)]} {
    source $::env(CLOCK_WIRES)
  }
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
if {$propagated} {
  set ::clock_tree_built 1
}
read_cleanly constraints {read_sdc $root/constraints/silistra_dll_func.sdc}
set_cmd_units -time ps
if {$propagated} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation

# CLASSES
# Each endpoint counts once, in the class of its worst path: port paths by port group, SRAM reads by the
# launching macro, and the other paths by clock, core_clk's by the unit of the capturing register.
set tx_outputs [get_ports {tx0_* tx1_*}]
set north_inputs [get_ports {tl_rx_ready tl_tx_valid tl_tx_data[*] tl_tx_sop tl_tx_eop tl_tx_dwen[*] rtr_ready}]
set north_outputs [get_ports {tl_rx_valid tl_rx_data[*] tl_rx_sop tl_rx_eop tl_rx_dwen[*] tl_tx_ready tl_tx_credit_*
  rtr_valid rtr_data[*] rtr_sop rtr_eop rtr_next rtr_dwen[*]}]
set rx_inputs [get_ports {rx0_* rx1_*}]
set macros [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $macros] == 0} {
  give_up "no SRAM found"
}

proc name_set {objects} {
  set names {}
  foreach object $objects {
    dict set names [get_full_name $object] 1
  }
  return $names
}
set port_class [dict create]
foreach {class ports} [list "tx outputs" $tx_outputs "north inputs" $north_inputs "north outputs" $north_outputs \
    "rx inputs" $rx_inputs] {
  foreach port $ports {
    dict set port_class [get_full_name $port] $class
  }
}
set macro_names [name_set $macros]

proc class_of {path} {
  global port_class macro_names
  set start [get_property $path startpoint]
  set end [$path pin]
  foreach pin [list $end $start] {
    set name [get_full_name $pin]
    if {[dict exists $port_class $name]} {
      return [dict get $port_class $name]
    }
    if {[$pin is_top_level_port]} {
      return "other ports"
    }
  }
  if {[dict exists $macro_names [get_full_name [$start instance]]]} {
    return "SRAM reads"
  }
  set clock [get_name [get_property $path endpoint_clock]]
  if {$clock eq "core_clk"} {
    set cell [get_full_name [$end instance]]
    regexp {^([^.]+)\.} $cell -> cell
    return "core_clk $cell"
  }
  return $clock
}

# Every endpoint within 200 ps of failing, its worst path
set bins [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200 \
  -sort_by_slack]
if {$paths == {} && [find_timing_paths -path_delay max -group_path_count 1] == {}} {
  give_up "no timed path"
}
foreach path $paths {
  set class [class_of $path]
  set slack [get_property $path slack]
  if {![dict exists $bins $class]} {
    dict set bins $class [dict create count 0 below0 0 below25 0 below50 0 tns 0.0 worst $slack \
      start [get_full_name [get_property $path startpoint]] end [get_full_name [$path pin]]]
  }
  dict with bins $class {
    incr count
    if {$slack < 0} {
      incr below0
      set tns [expr {$tns + $slack}]
    }
    if {$slack < -25} {
      incr below25
    }
    if {$slack < -50} {
      incr below50
    }
  }
}

# A class with no endpoint within 200 ps gets its worst path by its own search.
proc worst_of {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {$paths == {}} {
    return [list "-" "no path" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}
set searches [list "tx outputs" [list -to $tx_outputs] "north inputs" [list -from $north_inputs] \
  "north outputs" [list -to $north_outputs] "rx inputs" [list -from $rx_inputs] "SRAM reads" [list -from $macros] \
  rx_clk0 [list -from [get_clocks rx_clk0] -to [get_clocks rx_clk0]] \
  rx_clk1 [list -from [get_clocks rx_clk1] -to [get_clocks rx_clk1]] hclk [list -from [get_clocks hclk] -to [get_clocks hclk]]]
foreach {class search} $searches {
  if {![dict exists $bins $class]} {
    lassign [worst_of {*}$search] slack start end
    dict set bins $class [dict create count 0 below0 0 below25 0 below50 0 tns 0.0 worst $slack start $start end $end]
  }
}

set report [open $::env(REPORT) w]
puts $report "$::env(DESIGN), $::env(GRADE) grade (core_clk [get_property [get_clocks core_clk] period] ps), $corner,\
  wires $wires, clocks [expr {$propagated ? {propagated} : {ideal}}], [llength $macros] SRAMs; slack in ps"
puts $report [format "%-26s %6s %9s %6s %6s %6s %9s  %s" class ends worst "<0" "<-25" "<-50" TNS "worst path"]
set order {"tx outputs" "north inputs" "north outputs" "rx inputs" "SRAM reads"}
foreach class [lsort [dict keys $bins]] {
  if {[string match "core_clk *" $class]} {
    lappend order $class
  }
}
lappend order rx_clk0 rx_clk1 hclk "other ports"
foreach class $order {
  if {![dict exists $bins $class]} {
    continue
  }
  dict with bins $class {
    set shown [expr {[string is double -strict $worst] ? [format %.1f $worst] : $worst}]
    puts $report [format "%-26s %6d %9s %6d %6d %6d %9.1f  %s -> %s" $class $count $shown $below0 $below25 \
      $below50 $tns $start $end]
  }
}
puts $report "ends: endpoints within 200 ps of failing; worst path: startpoint -> endpoint"

# CLOCKS AND PORT REGISTERS
# The mean arrival of each clock over its registers, and each port register's arrival (midway between early
# and late, as sign-off takes it) against its clock's mean. The lane end is the latest tx output register.
if {$propagated} {
  set window [expr {max(0.05 * [get_property [get_clocks core_clk] period], 30.0)}]
  puts $report ""
  puts $report [format "Clock arrivals, ps (port-register window +-%.1f ps for core_clk)" $window]
  set means [dict create]
  foreach clock {core_clk rx_clk0 rx_clk1 hclk} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[dict exists $macro_names [get_full_name [$pin instance]]]} {
        continue
      }
      lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $clock $mean
    puts $report [format "%-9s mean %6.1f  min %6.1f  max %6.1f  registers %d" $clock $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }

  proc registers_behind {ports} {
    set pins {}
    foreach start [get_fanin -to $ports -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend pins $start
      }
    }
    return $pins
  }
  proc registers_after {ports} {
    set pins {}
    foreach data [get_fanout -from $ports -endpoints_only -flat] {
      lappend pins {*}[get_pins -of_objects [get_cells -of_objects $data] -filter "is_register_clock==1"]
    }
    return [lsort -unique $pins]
  }
  puts $report ""
  puts $report "Port registers against their clock's mean arrival, ps (negative: earlier)"
  puts $report [format "%-22s %-9s %5s %8s %8s %8s %7s  %s" group clock count earliest latest mean outside "earliest register"]
  set groups [list "tx outputs" core_clk [registers_behind $tx_outputs] \
    "north inputs" core_clk [registers_after $north_inputs] \
    "north outputs" core_clk [registers_behind $north_outputs] \
    "rx0 inputs" rx_clk0 [registers_after [get_ports {rx0_*}]] \
    "rx1 inputs" rx_clk1 [registers_after [get_ports {rx1_*}]] \
    "AHB inputs" hclk [registers_after [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]] \
    "AHB outputs" hclk [registers_behind [get_ports {hrdata[*] hreadyout hresp}]]]
  set lane_end 0.0
  set each {}
  foreach {group clock pins} $groups {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    set offsets {}
    set outside 0
    set earliest ""
    foreach pin $pins {
      if {[dict exists $macro_names [get_full_name [$pin instance]]]} {
        continue
      }
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      set offset [expr {$arrival - [dict get $means $clock]}]
      lappend offsets $offset
      lappend each [list $group $clock $offset $arrival [get_full_name $pin]]
      if {abs($offset) > $limit} {
        incr outside
      }
      if {$earliest eq "" || $offset < [lindex $earliest 0]} {
        set earliest [list $offset [get_full_name $pin]]
      }
      if {$group eq "tx outputs"} {
        set lane_end [expr {max($lane_end, [get_property $pin arrival_max_rise])}]
      }
    }
    if {$offsets == {}} {
      give_up "no register found for $group"
    }
    puts $report [format "%-22s %-9s %5d %8.1f %8.1f %8.1f %7d  %s" $group $clock [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
      [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] $outside [lindex $earliest 1]]
  }
  puts $report [format "outside: registers more than max(5%% of the period, 30 ps) from the mean; lane end (latest tx register, late) %.1f ps" $lane_end]

  # Every port register, earliest first within its group, into PORT_REPORT where given
  if {[info exists ::env(PORT_REPORT)]} {
    set file [open $::env(PORT_REPORT) w]
    puts $file "Port registers of $::env(DESIGN), $::env(GRADE) grade, $corner, against their clock's mean arrival (ps)"
    puts $file "Arrival midway between early and late; written by scripts/speed_profile.tcl (make speed-profile)"
    puts $file [format "%-14s %-9s %8s %8s  %s" group clock offset arrival "clock pin"]
    foreach row [lsort -real -index 2 $each] {
      lassign $row group clock offset arrival name
      lappend by_group($group) [format "%-14s %-9s %8.1f %8.1f  %s" $group $clock $offset $arrival $name]
    }
    foreach {group clock pins} $groups {
      puts $file [join $by_group($group) \n]
    }
    close $file
  }
}
close $report

# The worst path of each port class in full, for the record
foreach {class search} [lrange $searches 0 9] {
  puts "WORST PATH $class"
  report_checks -path_delay max {*}$search -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
exit 0
