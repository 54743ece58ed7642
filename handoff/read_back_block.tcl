source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/ports.tcl
set corner $::env(CORNER)
set grade $::env(GRADE)
set report $::env(REPORT)

# ABSTRACT
read_kit_lefs
read_cleanly $::env(LEF) {
  read_lef $::env(LEF)
}
set master [[ord::get_db] findMaster silistra_dll]
if {$master eq "NULL"} {
  give_up "$::env(LEF) has no macro silistra_dll"
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($microns)}]
set height [expr {[$master getHeight] / double($microns)}]
if {$width <= 0 || $height <= 0} {
  give_up "silistra_dll in $::env(LEF) has no size"
}

# Signal pins on the block's edges
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] > 0 && [$box yMin] > 0
          && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
        give_up "pin [$mterm getName] lies inside the block in $::env(LEF)"
      }
    }
  }
}

# Supply pins on both top layers
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    give_up "$::env(LEF) has no $supply pin"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      give_up "$supply has no shape on $layer in $::env(LEF)"
    }
  }
}

# TIMING MODEL
# The kit's cells drive the wrapper's inputs.
read_kit_liberty $corner
read_cleanly $::env(LIBERTY) {
  read_liberty $::env(LIBERTY)
}
set lib_cell [get_lib_cells -quiet */silistra_dll]
if {[llength $lib_cell] != 1} {
  give_up "$::env(LIBERTY) has no cell silistra_dll"
}

# WRAPPER
# A top of one instance, with a port for each signal pin of the abstract. Its pins must all be in the
# model, or linking fails.
set ports [dict create]
set signal_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} [$mterm getName] -> bus bit]} {
    if {[dict exists $ports $bus]} {
      lassign [dict get $ports $bus] direction high low
      dict set ports $bus [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
    } else {
      dict set ports $bus [list $direction $bit $bit]
    }
  } else {
    dict set ports [$mterm getName] [list $direction]
  }
}
set out [open $::env(WRAPPER) w]
puts $out "module silistra_dll_wrapper ([join [dict keys $ports] {, }]);"
dict for {name shape} $ports {
  lassign $shape direction high low
  puts $out "  $direction [expr {$high eq {} ? {} : "\[$high:$low\] "}]$name;"
}
puts $out "  silistra_dll block ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
puts $out "endmodule"
close $out
read_cleanly $::env(WRAPPER) {
  read_verilog $::env(WRAPPER)
  link_design silistra_dll_wrapper
}

# FLAT TIMES
# Late and early times of the compared ports, and the clock's arrival at each reference pin
set in [open $::env(FLAT_TIMES)]
set flat [dict create]
foreach line [split [string trim [read $in]] \n] {
  lassign $line kind name late early
  dict set flat $kind $name [list $late $early]
}
close $in

# CONSTRAINTS
# Clocks, modes, derates, drivers and loads as sign-off sets them. The model's delay arcs carry no
# derate, so the SDC's derates stand for the top's own, while its setup and hold arcs already hold the
# block's. A reference pin lies inside the block, so its budget is moved by that pin's clock arrival in
# the flat timing: later for an input, earlier for an output.
set environment {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
  set_driving_cell set_load}
set in [open $::env(SDC)]
set lines [split [read $in] \n]
close $in
read_cleanly $::env(SDC) {
  foreach line $lines {
    regexp {^\S*} $line command
    if {$command in $environment} {
      eval $line
    } elseif {$command in {set_input_delay set_output_delay}} {
      if {[regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line]} {
        regexp {^\S+ (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)} $line -> delay clock side
        lassign [dict get $flat reference $clock] late early
        if {$command eq "set_input_delay"} {
          set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
          set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        regsub {^(\S+) \S+} $line "\\1 $delay" line
      }
      eval $line
    }
  }
}
if {[llength [all_clocks]] == 0} {
  give_up "no clock set from $::env(SDC)"
}

# PORT TIMING
set out [open $report w]
puts $out "Block read-back of the $grade grade at $corner: silistra_dll of $width x $height um with $signal_count signal pins\
  from $::env(LEF), each linked to $::env(LIBERTY)\n"
close $out
report_checks -from [all_inputs] -path_delay max -format end -group_path_count 10 >> $report
report_checks -from [all_inputs] -path_delay min -format end -group_path_count 10 >> $report
report_checks -to [all_outputs] -path_delay max -format end -group_path_count 10 >> $report
report_checks -to [all_outputs] -path_delay min -format end -group_path_count 10 >> $report
report_checks -from [all_inputs] -path_delay max -format full_clock_expanded >> $report
report_checks -to [all_outputs] -path_delay max -format full_clock_expanded >> $report

# AGAINST FLAT TIMING
set out [open $::env(COMPARISON) w]
puts $out "$grade grade, $corner corner, func mode: the block's model in a wrapper, with the SDC's derates, against the flat\
  routed netlist with its SPEF"
puts $out [format "%-14s %-9s %-28s %9s %9s %9s" port clock "time, ps from the clock edge" model flat model-flat]
foreach {port clock} $compared_ports {
  if {![dict exists $flat port $port]} {
    give_up "no flat times for $port in $::env(FLAT_TIMES)"
  }
  if {[get_property [get_ports $port] direction] eq "input"} {
    set kinds {"latest for setup" "earliest for hold"}
  } else {
    set kinds {"latest arrival" "earliest arrival"}
  }
  foreach kind $kinds model [port_times $port] reference [dict get $flat port $port] {
    puts $out [format "%-14s %-9s %-28s %9.1f %9.1f %9.1f" $port $clock $kind $model $reference \
      [expr {$model - $reference}]]
  }
}
puts $out ""
close $out
