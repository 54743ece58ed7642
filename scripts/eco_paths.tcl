# Worst setup and hold of the paths that a metal-only change touched, at one corner, on sign-off's
# extraction and its constraints as read at that corner. DESIGN is the routed DEF, SPEF sign-off's extraction,
# SDC sign-off's effective SDC of the mode, CORNER SS, TT or FF, PINS a file of pins (instance/pin) whose
# paths are reported, and REPORT the output. A pin that is missing, or that no timed path crosses, fails.
source [file join [file dirname [info script]] .. handoff kit.tcl]

foreach name {DESIGN SPEF SDC CORNER PINS REPORT} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)

read_kit_lefs
read_kit_liberty $corner
read_def $::env(DESIGN)
read_cleanly $::env(SPEF) {read_spef $::env(SPEF)}
# Sign-off writes its constraints in ns, and the libraries count in ps.
set_cmd_units -time ns
read_cleanly $::env(SDC) {read_sdc $::env(SDC)}
set_cmd_units -time ps

# Timing as sign-off sets it: the tree as built, on-chip variation, recovery and clock-gating checks
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set file [open $::env(PINS)]
set pins [split [string trim [read $file]] \n]
close $file
if {$pins == {}} {
  give_up "$::env(PINS) names no pin"
}

# A search frees the paths of the one before, so each search's figures are read at once.
proc worst_path {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$paths == {}} {
    give_up "no $delay path through [get_full_name $pin]"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [$path pin]]]
}

set report [open $::env(REPORT) w]
puts $report "$::env(DESIGN) at $corner, sign-off extraction, slack in ps"
puts $report [format "%-40s %8s %8s  %s" pin setup hold "setup endpoint"]
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    give_up "pin $name is not in the design"
  }
  lassign [worst_path $pin max] setup endpoint
  lassign [worst_path $pin min] hold
  puts $report [format "%-40s %8.1f %8.1f  %s" $name $setup $hold $endpoint]
}
close $report

# The worst paths in full, for the record
foreach name $pins {
  foreach delay {max min} {
    report_checks -through [get_pins $name] -path_delay $delay -format full_clock_expanded -fields {slew cap} \
      -digits 1 >> $::env(REPORT)
  }
}
