set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "pass  $message"
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(CI_ODB)] ? $::env(CI_ODB) : "3_3_place_gp.odb"}]
read_db $::env(RESULTS_DIR)/$stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read as written, with every query that finds no object counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list @ $command] {
    set found [ci_@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "@ $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "the constraints stop with: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ci_$command $command
}
foreach query $unmatched {
  fail "no object matches: $query"
}
if {[llength $unmatched] == 0} {
  pass "every query of the constraints matches"
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set lines [split [string trim [read [set channel [open $report]]]] \n]
close $channel

# Spare flops keep their clock pin on the group's tie until a metal fix joins them to a leaf, so the
# timer lists exactly those pins, under a count line of its own, as unclocked.
set spare_flops [llength [get_cells -quiet spare_*_flop_*]]
set spare_pins [lsearch -all -inline -regexp $lines {^\s*spare_[a-z0-9]+_[0-9]+_flop_[0-9]+/CLK$}]
set others [lsearch -all -inline -not -regexp $lines {^\s*spare_[a-z0-9]+_[0-9]+_flop_[0-9]+/CLK$}]
if {$spare_flops > 0} {
  set others [lsearch -all -inline -not -exact $others "Warning: There are $spare_flops unclocked register/latch pins."]
}
if {[llength $spare_pins] == $spare_flops} {
  pass "the $spare_flops spare flops alone are unclocked"
} else {
  fail "check_setup lists [llength $spare_pins] spare flop clock pins, for $spare_flops spare flops"
}
set others [lsearch -all -inline -not -exact $others ""]
if {[llength $others] > 0} {
  foreach line [lrange $others 0 19] {
    fail "check_setup: $line"
  }
} else {
  pass "no unconstrained endpoint and no other unclocked register"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other != $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
pass "[llength $macros] macros checked"

# SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      if {[incr open] <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net == "NULL" || [llength [$net getBTerms]] == 0} {
    fail "$name has no supply pin"
  } elseif {[catch {check_power_grid -net $name -floorplanning} message]} {
    fail "$name grid: $message"
  }
}
if {$open == 0} {
  pass "every supply pin is connected"
}

if {[llength $failures] > 0} {
  puts "[llength $failures] check(s) failed"
  exit 1
}
puts "all checks passed"
