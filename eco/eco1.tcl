# Run as the flow's run step in the ECO's work folder, on release 1.0's routed database copied there as
# 6_0_release.odb with its 6_0_release.sdc. ECO_PATCH is the data of eco/cones.tcl, ECO_SDC the patched
# functional constraints and ECO_SPEF the folder of sign-off's extraction of release 1.0. It writes
# 6_1_fill.odb and 6_1_fill.sdc for the final report, and ECO_CHANGES, the list of what it changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set_propagated_clock [all_clocks]
source $::env(DESIGN_DIR)/region_groups.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# RELEASE TIMING
# Sign-off's parasitics of the release, so that the start is timed as sign-off timed it.
read_spef -corner slow $::env(ECO_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SPEF)/FF.spef
puts "ECO start, release 1.0 with sign-off parasitics:"
report_worst_slack -max
report_worst_slack -min

proc is_register {master} {
  expr {[$master isBlock] || ([$master findMTerm CLK] != "NULL" && ![string match ICG* [$master getName]])}
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] != "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] == "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] == "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# PATCH
source $::env(ECO_PATCH)
set changes [open $::env(ECO_CHANGES) w]

set new_names [dict create]
set changed_names [dict create]
foreach register $patch_registers {
  lassign $register name kind
  dict set [expr {$kind == "new" ? "new_names" : "changed_names"}] $name 1
}

# The patched netlist keeps every register of the release and adds only the listed ones.
set netlist_registers [dict create]
foreach name $patch_all_registers {
  dict set netlist_registers $name 1
  set inst [$block findInst $name]
  if {[dict exists $new_names $name]} {
    if {$inst != "NULL"} {
      error "new register $name is already in the release"
    }
  } elseif {$inst == "NULL"} {
    error "register $name of the patched netlist is neither in the release nor in the patch"
  }
}
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]] && ![dict exists $netlist_registers [$inst getName]]} {
    error "register [$inst getName] of the release is not in the patched netlist"
  }
}

# OLD CONES
# The combinational fan-in of each changed register's data pin, up to registers, macros and ports. What
# of it loses every load once the new cones are in is removed.
set old_cone [dict create]
set pending {}
foreach name [dict keys $changed_names] {
  lappend pending [[[$block findInst $name] findITerm D] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set driver [driver_of $net]
  if {$driver == "NULL" || [string match *dbBTerm* $driver]} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register [$inst getMaster]] || [dict exists $old_cone $inst]} {
    continue
  }
  dict set old_cone $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# Release cells must keep their places through every step.
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    dict set start_places $inst [concat [$inst getLocation] [$inst getOrient]]
  }
}

proc check_release_places {step} {
  global start_places
  set moved {}
  dict for {inst place} $start_places {
    set now [concat [$inst getLocation] [$inst getOrient]]
    if {$now ne $place} {
      lappend moved "[$inst getName] ($place to $now)"
    }
  }
  utl::info FLW 951 "After $step: [llength $moved] release cells moved[expr {[llength $moved] ? ", such as [lrange $moved 0 4]" : ""}]."
  return [llength $moved]
}

remove_fillers
global_route -start_incremental

# NETS
# Cone nets take new names. A leaf is the net on the same register, macro or port pin of the release.
set touched_nets [dict create]
set net_of [dict create]
set index 0
foreach entry $patch_nets {
  lassign $entry name class instance pin
  switch $class {
    internal {
      set net [odb::dbNet_create $block "eco1_net_[incr index]"]
    }
    port {
      set net [[$block findBTerm $instance] getNet]
    }
    pin {
      set iterm [[$block findInst $instance] findITerm $pin]
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "eco1_net_[incr index]"]
        $iterm connect $net
      }
      dict set touched_nets $net 1
    }
  }
  dict set net_of $name $net
}

# CELLS AND REGISTERS
set added {}
set index 0
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] "eco1_cell_[incr index]"]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [dict get $net_of $net]
  }
  lappend added $inst
  puts $changes "added [$inst getName] $master_name (synthesis $name)"
}

# New registers become scan flops of their flavour, but for synchronizer stages, which stay plain and off
# the chains as in the release.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach register $patch_registers {
  lassign $register name kind master_name clock pins
  if {$kind == "changed"} {
    set inst [$block findInst $name]
    set d_pin [$inst findITerm D]
    dict set touched_nets [$d_pin getNet] 1
    $d_pin disconnect
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [dict get $net_of $net]
    }
    puts $changes "changed $name"
    continue
  }
  set scan [expr {![string match *.u_sync_* $name]}]
  if {$scan} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour
    set master_name SDFHx1_ASAP7_75t_$flavour
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [dict get $net_of $net]
  }
  lappend added $inst
  lappend new_registers [list $inst $clock $scan]
  puts $changes "added $name $master_name"
}

# DEAD GATES
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [dict keys $old_cone] {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net == "NULL"} {
        continue
      }
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $net
        odb::dbNet_destroy $net
      } else {
        dict set touched_nets $net 1
      }
    }
    puts $changes "removed [$inst getName] [[$inst getMaster] getName]"
    dict unset old_cone $inst
    dict unset start_places $inst
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
utl::info FLW 950 "ECO 1: [llength $added] cells and registers added, $removed cells removed."

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, repeated so that cells deep in a cone follow
# their neighbours, and then joins the fence it lands in. Every cell of the release is locked while the
# new ones are legalized and repaired, so none of them moves.
# A net of the release counts only by its driver, since its other loads may lie anywhere.
set is_added [dict create]
foreach inst $added {
  dict set is_added $inst 1
}
set position [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      set others {}
      if {[string match eco1_net_* [$net getName]]} {
        foreach other [$net getITerms] {
          lappend others [$other getInst]
        }
      } else {
        set driver [driver_of $net]
        if {[string match *dbBTerm* $driver]} {
          set box [$driver getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        } elseif {$driver != "NULL"} {
          lappend others [$driver getInst]
        }
      }
      foreach other_inst $others {
        if {$other_inst == $inst} {
          continue
        }
        if {[dict exists $position $other_inst]} {
          lassign [dict get $position $other_inst] x y
        } elseif {![dict exists $is_added $other_inst]} {
          lassign [centre_of $other_inst] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $position $inst]} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
join_region_groups

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $is_added $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_release_places "detailed placement"

# CLOCKS
# Each new register takes the leaf net of the nearest ungated register of its clock, at most four new
# sinks a leaf net, so that no leaf buffer's load grows much.
proc clock_port_of {net} {
  global clock_memo
  if {[dict exists $clock_memo $net]} {
    return [dict get $clock_memo $net]
  }
  set port ""
  set driver [driver_of $net]
  if {$driver != "NULL"} {
    if {[string match *dbBTerm* $driver]} {
      set port [$driver getName]
    } elseif {[is_repeater [[$driver getInst] getMaster]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set port [clock_port_of [$iterm getNet]]
        }
      }
    }
  }
  dict set clock_memo $net $port
  return $port
}

set clock_memo [dict create]
set sinks [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || [dict exists $is_added $inst]} {
    continue
  }
  set net [$clock_pin getNet]
  set port [clock_port_of $net]
  if {$port != "" && [is_register [$inst getMaster]]} {
    dict lappend sinks $port [list [centre_of $inst] $net]
  }
}

set added_sinks [dict create]
foreach register $new_registers {
  lassign $register inst clock
  set here [centre_of $inst]
  set best ""
  foreach sink [dict get $sinks $clock] {
    lassign $sink place net
    if {[dict exists $added_sinks $net] && [dict get $added_sinks $net] >= 4} {
      continue
    }
    set gap [distance $here $place]
    if {$best == "" || $gap < $best} {
      set best $gap
      set best_net $net
    }
  }
  [$inst findITerm CLK] connect $best_net
  dict incr added_sinks $best_net
  dict set touched_nets $best_net 1
  puts $changes "clock [$inst getName] [$best_net getName]"
}

# SCAN
# The chains are traced from their scan_in ports, through the port buffers. A new scan flop goes into the
# shortest chain of its clock, which keeps the core chains within one flop of each other, just ahead of
# that chain's flop nearest to it: it takes that flop's scan input and drives it.
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] == "SI"} {
        lappend found $inst
      }
    } elseif {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend found {*}[chain_next [$output getNet]]
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root_of {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

set chains [dict create]
set chain_clock [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set members {}
  set links [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $links] == 1} {
    set flop [lindex $links 0]
    lappend members [list $flop [centre_of $flop]]
    set links [chain_next [[$flop findITerm QN] getNet]]
  }
  if {[llength $members] == 0} {
    error "scan chain $chain holds no flop"
  }
  dict set chains $chain $members
  dict set chain_clock $chain [clock_root_of [[[lindex $members 0 0] findITerm CLK] getNet]]
}

# scan_en comes from the leaf of its buffer tree at the nearest scan flop, at most four new loads a leaf
set enable_leaves {}
dict for {chain members} $chains {
  foreach member $members {
    lappend enable_leaves [list [lindex $member 1] [[[lindex $member 0] findITerm SE] getNet]]
  }
}
set added_enables [dict create]

proc nearest_enable {here} {
  global enable_leaves added_enables
  set best ""
  foreach leaf $enable_leaves {
    lassign $leaf place net
    if {[dict exists $added_enables $net] && [dict get $added_enables $net] >= 4} {
      continue
    }
    set gap [distance $here $place]
    if {$best == "" || $gap < $best} {
      set best $gap
      set best_net $net
    }
  }
  return $best_net
}

foreach register $new_registers {
  lassign $register inst clock scan
  if {!$scan} {
    continue
  }
  set here [centre_of $inst]
  set shortest ""
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] != $clock} {
      continue
    }
    set nearest ""
    foreach member $members {
      set gap [distance $here [lindex $member 1]]
      if {$nearest == "" || $gap < $nearest} {
        set nearest $gap
        set flop [lindex $member 0]
      }
    }
    set rank [list [llength $members] $nearest]
    if {$shortest == "" || [lindex $rank 0] < [lindex $shortest 0] \
        || ([lindex $rank 0] == [lindex $shortest 0] && [lindex $rank 1] < [lindex $shortest 1])} {
      set shortest $rank
      set chosen $chain
      set next $flop
    }
  }
  if {$shortest == ""} {
    error "no scan chain on $clock for [$inst getName]"
  }
  set enable_net [nearest_enable $here]
  [$inst findITerm SE] connect $enable_net
  dict incr added_enables $enable_net
  set next_input [$next findITerm SI]
  set chain_net [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SI] connect $chain_net
  set output [$inst findITerm QN]
  if {[$output getNet] == "NULL"} {
    $output connect [odb::dbNet_create $block "eco1_net_scan_[$inst getId]"]
  }
  $next_input connect [$output getNet]
  foreach net [list $enable_net $chain_net] {
    dict set touched_nets $net 1
  }
  dict lappend chains $chosen [list $inst $here]
  puts $changes "chain [$inst getName] into chain $chosen ahead of [$next getName]"
}
global_connect

# TIMING OF THE NEW LOGIC
# The patched constraints are read once the new pins exist, with the tree built, so that the port budgets
# count from the mean clock arrival. Every cell and untouched net of the release is held, so that repair
# sizes and buffers only the new logic.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[string match eco1_net_* [$net getName]] || [dict exists $touched_nets $net]} {
    continue
  }
  if {![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# The new paths are held to 30 ps of setup slack on these estimates, which keeps them behind the release's
# worst path once extracted, and to 15 ps of hold, since the placement estimates came out up to 10 ps
# optimistic on the new scan links once routed and extracted.
repair_design
check_release_places "repair_design"
repair_timing -setup -setup_margin 30
check_release_places "repair_timing -setup"
repair_timing -hold -hold_margin 15
check_release_places "repair_timing -hold"

# Shift hold on the new scan inputs, with scan_en and test_mode at 1 as in the release's own repair
set_case_analysis 1 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
check_release_places "repair_timing -hold"
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

join_region_groups
detailed_placement
check_release_places "detailed placement"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells and nets that repair added
set release_cells [dict create]
foreach inst $locked {
  dict set release_cells $inst 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $release_cells $inst] \
      && ![dict exists $is_added $inst]} {
    puts $changes "added [$inst getName] [[$inst getMaster] getName] (repair)"
  }
}

# ROUTING
# Wires of every net whose pins changed are taken out and routed again. The router keeps all others.
foreach net [dict keys $touched_nets] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changes "rerouted [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
check_release_places "detailed routing"
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

filler_placement $::env(FILL_CELLS)
check_release_places "filler placement"
global_connect
check_placement -verbose
close $changes

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco1.spef
read_spef $::env(RESULTS_DIR)/6_0_eco1.spef
puts "ECO end, extracted:"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 10 -endpoint_path_count 1
report_checks -path_delay min -format end -group_path_count 10 -endpoint_path_count 1
report_checks -path_delay max
report_checks -path_delay min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
