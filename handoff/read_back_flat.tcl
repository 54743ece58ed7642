source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/ports.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)

# NETLIST
read_kit_lefs
read_kit_liberty $corner
read_cleanly $::env(NETLIST) {
  read_verilog $::env(NETLIST)
  link_design silistra_dll
}
set cell_count [llength [get_cells *]]
set net_count [llength [get_nets *]]
if {$cell_count == 0} {
  give_up "$::env(NETLIST) links with no cells"
}

# PARASITICS
# The unread inputs and the adders' unused carry outputs have no wire, so their drivers stay bare. A bare
# driver with a load means a net that the SPEF lacks.
read_cleanly $::env(SPEF) {
  read_spef $::env(SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  give_up "no parasitic annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pattern [string map {[ \[ ] \]} $name]
  if {[llength [get_pins -quiet $pattern]] > 0} {
    set net [get_nets -quiet -of_objects [get_pins $pattern]]
  } elseif {[llength [get_ports -quiet $pattern]] > 0} {
    set net [get_nets -quiet $pattern]
  } else {
    give_up "unparsed line in the annotation report: $name"
  }
  if {[llength $net] == 0} {
    continue
  }
  set sinks [get_pins -quiet -of_objects $net -filter "direction==input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction==output"]
  if {[llength $sinks] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
if {[llength $loaded] > 0} {
  give_up "[llength $loaded] of $unannotated bare drivers in $::env(SPEF) have loads, such as [lrange $loaded 0 4]"
}

# CONSTRAINTS
read_cleanly $::env(SDC) {
  read_sdc $::env(SDC)
}
set clock_count [llength [all_clocks]]
if {$clock_count == 0} {
  give_up "$::env(SDC) defines no clock"
}

# CLOCKED REGISTERS
# The session reads the sequential cells from copies whose clock gates pass the clock in scan mode too
# (SEQ_LIBERTY_DIR), so every register must get a rising edge in both modes. Spare flops keep their clock
# pin on their group's tie cell, so they are counted apart and must get no edge.
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  give_up "no register clock pins"
}
set no_edge {}
set spare_pins {}
set clocked_spares {}
foreach pin $clock_pins {
  set spare [string match spare_* [get_full_name $pin]]
  set edge [expr {[get_property $pin arrival_max_rise] ne "-INF"}]
  if {$spare} {
    lappend spare_pins $pin
    if {$edge} {
      lappend clocked_spares [get_full_name $pin]
    }
  } elseif {!$edge} {
    lappend no_edge [get_full_name $pin]
  }
}
if {[llength $clocked_spares] > 0} {
  give_up "[llength $clocked_spares] spare flops get a clock edge, such as [lindex $clocked_spares 0]"
}
if {[llength $no_edge] > 0} {
  give_up "[llength $no_edge] register clock pins get no rising clock edge in $mode mode, such as\
    [lrange $no_edge 0 4]"
}

# WORST SLACK
set worst {}
foreach {side check} {max setup min hold} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $text -> slack]} {
    give_up "no worst $check slack: [string trim $text]"
  }
  lappend worst "worst $check slack $slack ps"
}

# PORT TIMING
set out [open $report w]
puts $out "Flat read-back of mode $mode at $corner: $cell_count cells, $net_count nets, $unannotated drivers\
  without parasitics, $clock_count clocks"
puts $out "netlist $::env(NETLIST)\nparasitics $::env(SPEF)\nconstraints $::env(SDC)"
puts $out "[llength $clock_pins] register clock pins, [llength $spare_pins] of them on spare flops, tied and\
  without a clock, and every other one with a rising clock edge"
foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $out [format "clock %s period %.3f ps" $name [get_property [get_clocks $name] period]]
}
puts $out [join $worst \n]
puts $out ""
close $out
report_checks -from [all_inputs] -path_delay max -format end -group_path_count 10 >> $report
report_checks -from [all_inputs] -path_delay min -format end -group_path_count 10 >> $report
report_checks -to [all_outputs] -path_delay max -format end -group_path_count 10 >> $report
report_checks -to [all_outputs] -path_delay min -format end -group_path_count 10 >> $report
report_checks -from [all_inputs] -path_delay max -format full_clock_expanded >> $report
report_checks -to [all_outputs] -path_delay max -format full_clock_expanded >> $report

# FOR THE BLOCK'S READ-BACK
# Port times for the comparison, and the clock's arrival at each reference pin of the SDC, on which
# the wrapper's budgets stand. The timing models cover func mode alone.
if {$mode ne "func"} {
  exit 0
}
set out [open $::env(PORT_TIMES) w]
foreach {port clock} $compared_ports {
  puts $out [list port $port {*}[port_times $port]]
}
set in [open $::env(SDC)]
set references [dict create]
foreach line [split [read $in] \n] {
  if {[regexp {\[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $in
dict for {clock pin} $references {
  set pin [get_pins $pin]
  puts $out [list reference $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $out
