# The metal-only trial's second change, sourced by flow/metal_eco.tcl through METAL_CHANGES after
# flow/metal_trial.tcl. A spare SDFHx1 in each of two regions takes the inverted output of a register of the
# region's clock, one cycle later. Its clock pin moves from the group's tie to the leaf net that clocks that
# register, and SE and SI stay on the tie, so the flop captures D on every edge and is in no scan chain.
set flop_fixes {
  lane1    rx_clk1  {u_lane_rx1.in_word_q\[9\]*}
  bandwest core_clk {u_rx_frame.hold_q\[22\]*}
}

# CLOCK TREE
# A clock net's source is the port its tree starts from, followed up through the buffers and clock gates.
proc clock_source {net} {
  set gated 0
  while {[set driver [net_driver $net]] != "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next == "NULL"} {
      error "The clock tree of [$net getName] ends at [$inst getName], which has no clock input."
    }
    set net $next
  }
  return [list [$net getName] $gated]
}

proc is_leaf {net} {
  if {[$net getSigType] != "CLOCK" || [net_driver $net] == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] == "INPUT" && [is_register $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Distance from a cell to the nearest cell on a net, driver included
proc net_distance {inst net} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set distance [distance_um $inst [$iterm getInst]]
    if {$nearest == "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc nearest_leaf {inst port} {
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {![is_leaf $net] || [lindex [clock_source $net] 0] != $port} {
      continue
    }
    set distance [net_distance $inst $net]
    if {$best == "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return $best
}

# FLOPS
# The flop takes the leaf of its register, not the leaf nearest to it, which is printed for comparison.
# The nearest can be a gated clock (an elastic-buffer entry's in lane 1's fence), and on the register's own
# leaf the hold check from the register to the flop sees almost no skew.
set flop_list {}
foreach {region port register_pattern} $flop_fixes {
  set register [db_inst -filter is_sequential==1 $register_pattern]
  set register_name [string map {\\ {}} [$register getName]]
  set leaf [[$register findITerm CLK] getNet]
  lassign [clock_source $leaf] source gated
  if {$source != $port || $gated} {
    error "$register_name is clocked from $source[expr {$gated ? " through a clock gate" : ""}], not straight from $port."
  }
  set data [[$register findITerm QN] getNet]
  if {$data == "NULL"} {
    error "$register_name QN drives no net."
  }

  set flop [nearest_free_spare flop $register]
  if {![regexp "^spare_${region}_\[0-9\]+_flop_" [$flop getName]]} {
    error "The free spare flop nearest to $register_name is [$flop getName], outside region $region."
  }
  if {[lsearch -exact $used_spares [$flop getName]] >= 0} {
    error "[$flop getName] is taken by an earlier fix of this change."
  }
  regexp {^(.*)_flop_[0-9]+$} [$flop getName] -> group
  foreach pin {SE SI} {
    set net [[$flop findITerm $pin] getNet]
    if {$net == "NULL" || [$net getName] != "${group}_low"} {
      error "[$flop getName] $pin is not on the group's tie net ${group}_low."
    }
  }

  lassign [nearest_leaf $flop $port] near_leaf near_distance
  set leaf_distance [net_distance $flop $leaf]
  set buffer_distance [distance_um $flop [[net_driver $leaf] getInst]]

  rewire [$flop findITerm CLK] $leaf
  rewire [$flop findITerm D] $data
  lappend used_spares [$flop getName]
  lappend flop_list [list [$flop getName] [$leaf getName] $register_name]

  puts "[$flop getName] CLK: [$leaf getName] ($port), the leaf of $register_name,\
    [format %.2f $leaf_distance] um to its nearest pin and [format %.2f $buffer_distance] um to its buffer;\
    D: [$data getName] from $register_name QN, [format %.2f [distance_um $flop $register]] um away."
  puts "Nearest leaf of $port to [$flop getName]: [$near_leaf getName] at [format %.2f $near_distance] um\
    ([expr {[lindex [clock_source $near_leaf] 1] ? "behind a clock gate" : "ungated"}])."
}

set file [open $out_dir/spare_flops.txt w]
puts $file [join [lmap entry $flop_list {join $entry { }}] \n]
close $file
