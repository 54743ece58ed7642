# Run as the flow's run step, one corner a session. DESIGN names a routed database, CORNER is SS or FF, NETS
# a file of net names and REPORT the file that gets their worst setup and hold slack.
set_thread_count 4
set corner $::env(CORNER)
foreach lib $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
read_db $::env(DESIGN)
source $::env(SET_RC_TCL)

# EXTRACTION
# The flow's own extraction of the routed wires, as in its final report
set spef [file rootname $::env(REPORT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# CONSTRAINTS
# The port budgets count from the tree's mean clock arrival once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK OF EACH NET
# A net that is missing from the design, or that no timed path crosses (a tie), reads as a dash.
set file [open $::env(NETS)]
set names [split [string trim [read $file]] \n]
close $file

proc worst_path {net delay} {
  set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$paths == {}} {
    return ""
  }
  return [lindex $paths 0]
}

proc slack_text {path} {
  if {$path == ""} {
    return -
  }
  return [format %.1f [get_property $path slack]]
}

set report [open $::env(REPORT) w]
puts $report "[file tail $::env(DESIGN)] at $corner, slack in ps"
puts $report [format "%-32s %8s %8s  %s" net setup hold endpoint]
set worst [dict create max {} min {}]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net == ""} {
    puts $report [format "%-32s %8s %8s" $name - -]
    continue
  }
  set setup [worst_path $net max]
  set hold [worst_path $net min]
  set endpoint [expr {$setup == "" ? "" : [get_full_name [get_property $setup endpoint]]}]
  puts $report [format "%-32s %8s %8s  %s" $name [slack_text $setup] [slack_text $hold] $endpoint]
  foreach delay {max min} path [list $setup $hold] {
    set known [dict get $worst $delay]
    if {$path != "" && ($known == {} || [get_property $path slack] < [get_property [lindex $known 1] slack])} {
      dict set worst $delay [list $name $path]
    }
  }
}
puts $report "worst setup [slack_text [lindex [dict get $worst max] 1]] ps,\
  worst hold [slack_text [lindex [dict get $worst min] 1]] ps"
close $report

# The worst paths in full, for the record
dict for {delay known} $worst {
  if {$known != {}} {
    report_checks -path_delay $delay -through [get_nets [lindex $known 0]] -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1 >> $::env(REPORT)
  }
}
