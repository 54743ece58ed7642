# Hooks run inside a procedure, so what the procedures below share is declared global.
global block dbu

source [file join [file dirname [info script]] region_groups.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc new_buffer {master name x y input output} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[to_dbu $x] - $width / 2}] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# NET NAMES
# A net that has the name of a cell makes netlist readers stop and SPEF readers take its wire nodes for
# pins of the cell, and an inner net with the name of a port reads back as that port, with two drivers.
# The scan stitching names its nets apart from both; any such net found here stops the flow.
set clashes {}
foreach net [$block getNets] {
  set bterm [$block findBTerm [string map {\\ {}} [$net getName]]]
  if {[$block findInst [$net getName]] != "NULL" || ($bterm != "NULL" && [$bterm getNet] != $net)} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets carry the name of a cell or of another port: [lrange $clashes 0 4]"
}

set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]

# CORE_CLK SINKS
# The SRAM clock pins come off the port net here and go onto the register tree once it is built,
# since the tree builder would otherwise give them a tree of their own, clocked well before the flops.
set port_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# TRUNK
# From the north-centre pin a root buffer drives two LVT buffers at the quarter points of the core,
# and each of these drives four taps, on one line through the middle of the logic band above the
# SRAM row. The taps stand at the centres of eight equal columns of the core. The two outer taps lie
# in the lane ends, and each SRAM pair lies under two neighbouring taps.
set sram_top 0.0
foreach iterm $sram_pins {
  set sram_top [expr {max($sram_top, [[[$iterm getInst] getBBox] yMax] / double($dbu))}]
}
set trunk_y [expr {round(($sram_top + $core_yh) / 2.0 / 0.27) * 0.27}]
set root_y [expr {round(($core_yh - 3.0) / 0.27) * 0.27}]
set core_width [expr {$core_xh - $core_xl}]
set pin_x [expr {[[[$block findBTerm core_clk] getBBox] xMin] / double($dbu)}]

set strong [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]

set root_net [odb::dbNet_create $block clock_trunk_0]
set trunk_cells [list [new_buffer $strong core_clk_trunk_0 $pin_x $root_y $port_net $root_net]]
set trunk_nets [list $root_net]
for {set half 0} {$half < 2} {incr half} {
  set x [expr {$core_xl + ($half + 0.5) * $core_width / 2}]
  set net [odb::dbNet_create $block clock_trunk_1_$half]
  lappend trunk_cells [new_buffer $strong core_clk_trunk_1_$half $x $trunk_y $root_net $net]
  lappend trunk_nets $net
}

set tap_nets {}
for {set column 0} {$column < 8} {incr column} {
  set x [expr {$core_xl + ($column + 0.5) * $core_width / 8}]
  set net [odb::dbNet_create $block clock_tap_$column]
  lappend trunk_cells [new_buffer $tap_master core_clk_tap_$column $x $trunk_y [lindex $trunk_nets [expr {1 + $column / 4}]] $net]
  lappend tap_nets $net
}

# Each lane end's fence rises from the south edge below the logic band, so it gets a tap of its own at
# the fence's centre, under the outer tap of its end and driven by the same quarter-point buffer. The
# registers of each lane end, the tx output registers among them, hang on it. Every other register
# and clock gate goes to the tap of its column.
set lane_taps [dict create]
set lane_tap_nets {}
foreach region [$block getRegions] {
  if {![string match lane*_end [$region getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $dbu / 0.27) * 0.27}]
  set half [expr {$x < ($core_xl + $core_xh) / 2.0 ? 0 : 1}]
  set net [odb::dbNet_create $block clock_lane_tap_$half]
  set inst [new_buffer $tap_master core_clk_lane_tap_$half $x $y [lindex $trunk_nets [expr {1 + $half}]] $net]
  [lindex [$region getGroups] 0] addInst $inst
  lappend trunk_cells $inst
  lappend tap_nets $net
  lappend lane_tap_nets $net
  dict set lane_taps [$region getName] $net
}
foreach iterm $register_pins {
  set inst [$iterm getInst]
  lassign [centre_of $inst] x y
  set column [expr {min(7, max(0, int(($x - $core_xl) / ($core_width / 8))))}]
  set net [lindex $tap_nets $column]
  if {[$inst getGroup] != "NULL" && [dict exists $lane_taps [[$inst getGroup] getName]]} {
    set net [dict get $lane_taps [[$inst getGroup] getName]]
  }
  $iterm disconnect
  $iterm connect $net
}

# The trunk is routed wide and spaced, so that its delay and its coupling stay small over the half
# length of the block. The width tables of M6 and M7 allow no double width: the next legal width,
# 0.16 um, is taken, with the 0.072 um that the spacing table asks beside wide wires, over twice the
# minimum. Clock nets above the leaves, the trunk among them, use M6 and M7.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -clock M6-M7
foreach net $tap_nets {
  $net setSigType CLOCK
}

join_region_groups
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
puts "core_clk trunk: [llength $trunk_cells] buffers on y = $trunk_y um, [llength $register_pins] sinks on [llength $tap_nets] taps."

# LEAVES
# The trees behind the clock gates come first. The tree builder then builds below each tap and from
# the ports of the recovered clocks and the bus clock, whose trees stay inside their lane ends, and it
# balances each gate's CLK pin against the delay of the tree that already stands behind it.
# Clock cells are LVT. The tree builder sizes cells by load from every library it has, so the SLVT
# buffers are barred while it runs, or it takes hundreds of them to speed up the gated branches.
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set slvt_buffers [get_lib_cells {*/BUF*_ASAP7_75t_SL */HB*_ASAP7_75t_SL}]
set_dont_use $slvt_buffers
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] != "NULL"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_options [list -buf_list $buffers -sink_clustering_buffer $buffers -apply_ndr none]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend tree_options {*}$::env(CTS_TOOL_ARGS)
}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options

set leaf_nets [lmap net $tap_nets {$net getName}]
lappend leaf_nets rx_clk0 rx_clk1 hclk
clock_tree_synthesis -clk_nets $leaf_nets {*}$tree_options
unset_dont_use $slvt_buffers

# SRAM CLOCK PINS
# Each SRAM gets its own buffer beside its clock pin, a sibling of the nearest leaf buffer that no
# clock gate is ahead of, so it sees the latency of the free-running registers around it. The pin
# loads as much as 40 flops, so its buffer is a size up from the leaves.
proc ungated_from_tap {net tap_names} {
  while {[$net getName] ni $tap_names} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set tap_names [lmap net $tap_nets {$net getName}]
set leaf_drivers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] == "NULL"
      || [[$output getNet] getSigType] != "CLOCK"} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set first [lindex $loads 0]
  if {[llength $loads] > 0 && [[$first getMaster] findMTerm CLK] != "NULL" && ![string match ICG* [[$first getMaster] getName]] \
      && [ungated_from_tap [[$inst findITerm A] getNet] $tap_names]} {
    lappend leaf_drivers $inst
  }
}

set count 0
set sram_buffers {}
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  set box [$sram getBBox]
  set pin_x [expr {[$sram getOrient] == "MY" ? [$box xMax] / double($dbu) + 1.5 : [$box xMin] / double($dbu) - 1.5}]
  set pin_y [expr {[$box yMax] / double($dbu) - 0.5}]
  set nearest ""
  set best 1e9
  foreach driver $leaf_drivers {
    lassign [centre_of $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  if {$nearest == ""} {
    error "No free-running leaf buffer of core_clk found for [$sram getName]."
  }
  set net [odb::dbNet_create $block clock_sram_$count]
  $net setSigType CLOCK
  lappend sram_buffers [new_buffer [$db findMaster BUFx8_ASAP7_75t_L] sram_clock_$count $pin_x $pin_y [[$nearest findITerm A] getNet] $net]
  $iterm connect $net
  puts "[$sram getName] clocked beside [$nearest getName], [format %.1f $best] um from its pin."
  incr count
}

join_region_groups
detailed_placement

# TAP DELAYS
# Taps over many clock gates get deeper trees than the lane ends, which the tree builder balances only
# tap by tap. Each tap whose sinks arrive early is given buffers ahead of it, one at a time, until its
# sinks' mean arrival comes within half a buffer of the latest tap's. The lane-end taps stay at least
# LANE_EARLY_PS ahead of that, so the tx output registers sit on the early side of the window.
proc mean_arrival {tap_net} {
  set total 0.0
  set count 0
  set nets [list $tap_net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master findMTerm CLK] != "NULL" && ![string match ICG* [$master getName]])} {
          set total [expr {$total + [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
          incr count
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [lmap net $tap_nets {mean_arrival $net}]
set latest [tcl::mathfunc::max {*}[lrange $means 0 7]]
puts "Tap mean arrivals before padding (ps): [lmap mean $means {format %.0f $mean}]."

set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set padded 0
foreach net $tap_nets {
  set tap [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set column [string map {core_clk_ {}} [$tap getName]]
  set target [expr {$net in $lane_tap_nets ? $latest - $::env(LANE_EARLY_PS) : $latest}]
  set count 0
  while {true} {
    set mean [mean_arrival $net]
    set input [[$tap findITerm A] getNet]
    lassign [centre_of $tap] x y
    set pad_net [odb::dbNet_create $block clock_pad_${column}_$count]
    $pad_net setSigType CLOCK
    [$tap findITerm A] disconnect
    set pad [new_buffer $pad_master core_clk_pad_${column}_$count [expr {$x - 2.0}] $y $input $pad_net]
    [$tap findITerm A] connect $pad_net
    estimate_parasitics -placement
    set padded_mean [mean_arrival $net]
    set lane_tap [expr {$net in $lane_tap_nets}]
    if {$padded_mean - $target > $target - $mean || ($lane_tap && $padded_mean > $target + 5.0)} {
      # One buffer too many: take it back. A lane-end tap passes its target by at most 5 ps, since
      # the tx outputs need the early clock: 9 ps over gave 280.3 ps of lane-end insertion at SS,
      # against the 280 ps planned.
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $input
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
      break
    }
    lappend trunk_cells $pad
    incr count
    incr padded
  }
}
# A pad buffer adds 40 to 45 ps, so a lane tap can end far under its target, and its tx registers
# then too early of the port registers' mean for the 40 ps port skew limit (41.4 ps at a tap 48 ps
# under the latest). Such a tap gets a smaller buffer, a size at a time, for the finer step.
foreach net $lane_tap_nets {
  set tap [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set target [expr {$latest - $::env(LANE_EARLY_PS)}]
  foreach size {BUFx10 BUFx8 BUFx6f BUFx5 BUFx4} {
    if {[mean_arrival $net] >= $target - 10.0} {
      break
    }
    set previous [$tap getMaster]
    $tap swapMaster [$db findMaster ${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    if {[mean_arrival $net] > $target + 5.0} {
      $tap swapMaster $previous
      estimate_parasitics -placement
      break
    }
  }
  puts "[$tap getName]: [[$tap getMaster] getName], mean arrival [format %.0f [mean_arrival $net]] ps for a target of [format %.0f $target] ps."
}

# A pad buffer is a 25 to 45 ps step, so the core taps ended 22 ps apart on release 1.4's first layout. Each
# pad of a core tap, and then the tap itself, takes the size that brings the tap's mean arrival nearest
# the target.
foreach net $tap_nets {
  if {$net in $lane_tap_nets} {
    continue
  }
  set tap [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set chain {}
  set cell $tap
  while {[string match core_clk_pad_* [$cell getName]] || $cell == $tap} {
    lappend chain $cell
    set cell [net_driver [[$cell findITerm A] getNet]]
    if {$cell == ""} {
      break
    }
  }
  foreach cell [lreverse $chain] {
    set sizes [expr {$cell == $tap ? {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f} : {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8}}]
    set best [list [$cell getMaster] [expr {abs([mean_arrival $net] - $latest)}]]
    foreach size $sizes {
      $cell swapMaster [$db findMaster ${size}_ASAP7_75t_L]
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $net] - $latest)}]
      if {$miss < [lindex $best 1]} {
        set best [list [$cell getMaster] $miss]
      }
    }
    $cell swapMaster [lindex $best 0]
    estimate_parasitics -placement
  }
}

set means [lmap net $tap_nets {mean_arrival $net}]
puts "$padded buffers ahead of the taps; tap mean arrivals now (ps): [lmap mean $means {format %.0f $mean}]."

join_region_groups
detailed_placement

# REGISTER ARRIVALS
proc branch_arrivals {net} {
  set arrivals {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master findMTerm CLK] != "NULL" && ![string match ICG* [$master getName]]} {
          lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $arrivals
}

set all_arrivals {}
foreach net $tap_nets {
  lappend all_arrivals {*}[branch_arrivals $net]
}

# SRAM CLOCK LEVEL
# Each SRAM's clock pin is a large load at the end of a leaf, and on release 1.4's first layout the receive
# buffer's low SRAM was the latest sink of core_clk, 10.6 ps after the latest register. Each SRAM buffer is
# tried on its leaf and on every level above it up to the tap, and stays on the level that clocks the SRAM
# nearest the registers' mean arrival, with the size of buffer that does that best.
set total 0.0
foreach arrival $all_arrivals {
  set total [expr {$total + $arrival}]
}
set register_mean [expr {$total / [llength $all_arrivals]}]
set tap_names [lmap net $tap_nets {$net getName}]
foreach buffer $sram_buffers {
  set sram_iterm [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set pin [get_pins "[[$sram_iterm getInst] getName]/clk"]
  set input [$buffer findITerm A]
  set first [$input getNet]
  set levels [list $first]
  set net $first
  while {[$net getName] ni $tap_names} {
    set driver [net_driver $net]
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend levels $net
  }
  set best ""
  foreach net $levels {
    $input disconnect
    $input connect $net
    foreach size {BUFx8 BUFx12f BUFx16f} {
      $buffer swapMaster [$db findMaster ${size}_ASAP7_75t_L]
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      if {$net == $first && $size eq "BUFx8"} {
        set first_arrival $arrival
      }
      if {$best eq "" || abs($arrival - $register_mean) < abs([lindex $best 1] - $register_mean)} {
        set best [list $net $arrival $size]
      }
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  $buffer swapMaster [$db findMaster [lindex $best 2]_ASAP7_75t_L]
  estimate_parasitics -placement
  puts [format "%s: clock pin at %.1f ps on its leaf, %.1f ps on %s through %s, %d levels up; register mean %.1f ps." \
    [get_full_name $pin] $first_arrival [lindex $best 1] [[lindex $best 0] getName] [lindex $best 2] \
    [lsearch $levels [lindex $best 0]] $register_mean]
}

# The repairs that follow leave the trunk, its taps and their delay buffers as they are.
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
