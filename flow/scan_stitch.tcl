# Hooks run inside a procedure, so what the procedures below share is declared global.
global block db band fanout old_repeaters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc is_repeater {master} {
  expr {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}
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

# The clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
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
      set net [[$inst findITerm [signal_pins $master INPUT]] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $flops] {
  if {$clock ni {core_clk rx_clk0 rx_clk1 hclk}} {
    error "[llength [dict get $flops $clock]] scan flops have no known clock (traced to '$clock')."
  }
}

# CHAIN PLAN
# The core flops are cut into 13 strips of equal count, west to east, as chains 0 to 12. Chains 13
# and 14 hold the lanes' flops, each at its own end of the block, and chain 15 the bus interface's.
set chains [dict create]
set core_flops [lmap entry [lsort -integer -index 0 [lmap inst [dict get $flops core_clk] \
  {list [lindex [centre_of $inst] 0] $inst}]] {lindex $entry 1}]
set core_count [llength $core_flops]
for {set strip 0} {$strip < 13} {incr strip} {
  set first [expr {$strip * $core_count / 13}]
  set last [expr {($strip + 1) * $core_count / 13 - 1}]
  dict set chains $strip [lrange $core_flops $first $last]
}
dict set chains 13 [dict get $flops rx_clk0]
dict set chains 14 [dict get $flops rx_clk1]
dict set chains 15 [dict get $flops hclk]

# Serpentine order: bands of 2.16 um from south to north, alternately west to east and back.
set band [expr {round(2.16 * $dbu)}]

proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# STITCH
# SDFHx1 has only QN, so every link inverts. A scan input that got a port buffer feeds the chain
# from that buffer's output, and one without gets a buffer beside its pin, since hold repair no
# longer puts one on every scan input.
proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc port_net {name} {
  global block db
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_buffer [$inst getMaster]]} {
      return [[$inst findITerm [signal_pins [$inst getMaster] OUTPUT]] getNet]
    }
  }
  if {[llength $loads] > 0} {
    error "$name already drives [llength $loads] pins."
  }
  return [port_buffer $bterm $net A Y]
}

# A buffer beside a scan port's pin, between the port's net and a new net, which it returns
proc port_buffer {bterm port_side port_pin other_pin} {
  global block db
  set base [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${base}_buffer"]
  set net [odb::dbNet_create $block "${base}_port"]
  [$buffer findITerm $port_pin] connect $port_side
  [$buffer findITerm $other_pin] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# The scan outputs are held low in the netlist. The port, or the port buffer in front of it, is
# taken off the tie cell and put on the chain's last flop; a tie cell left with no load goes. A port
# without a buffer gets one beside its pin, because the last flop's output may also feed logic.
proc take_output {name chain_net} {
  global block db
  set bterm [$block findBTerm $name]
  set load $bterm
  set net [$bterm getNet]
  while {true} {
    set driver [driver_of $net]
    if {$driver == "NULL" || [string match *dbBTerm* $driver]} {
      error "$name has no tie cell behind it."
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
      break
    }
    if {![is_buffer $master]} {
      error "$name is driven by [$inst getName], not by a tie cell."
    }
    set load [$inst findITerm [signal_pins $master INPUT]]
    set net [$load getNet]
  }
  $load disconnect
  if {[string match *dbBTerm* $load]} {
    $load connect [port_buffer $load $chain_net A Y]
  } else {
    $load connect $chain_net
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif {[$block findBTerm [string map {\\ {}} [$net getName]]] != "NULL" && [llength [$net getBTerms]] == 0} {
    # A tie net that still holds other loads keeps the name of the port it no longer drives, and
    # would read back as that port with two drivers: it takes its tie cell's name.
    $net rename "[$inst getName]_net"
  }
}

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set order [serpentine [dict get $chains $chain]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  take_output "scan_out\[$chain\]" $previous
  lappend lengths [llength $order]
}
puts "Scan chains stitched, lengths: $lengths."

# SCAN ENABLE TREE
# The buffers and inverters that placement may already have put behind scan_en go, and every SE and
# clock gate test pin gets a tree of buffers at the centres of clusters of at most 32 pins, built
# bottom up.
set fanout 32
set tree_cell [$db findMaster BUFx4_ASAP7_75t_R]

proc is_repeater_cell {master} {
  regexp {^(BUF|HB|INV|CKINVDC)} [$master getName]
}

# Pins behind a net through repeaters, each with the number of inversions on its way
proc sinks_behind {net inversions} {
  global old_repeaters
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater_cell $master]} {
      set inverts [regexp {^(INV|CKINVDC)} [$master getName]]
      set output [[$inst findITerm [signal_pins $master OUTPUT]] getNet]
      lappend sinks {*}[sinks_behind $output [expr {$inversions + $inverts}]]
      lappend old_repeaters $inst
    } else {
      lappend sinks [list $iterm $inversions]
    }
  }
  return $sinks
}

# A cluster that needs c buffers is cut along its longer side into parts for c/2 buffers each, so
# the leaves come out nearly full.
proc split_cluster {pins} {
  global fanout
  set count [llength $pins]
  set buffers [expr {($count + $fanout - 1) / $fanout}]
  if {$buffers <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [centre_of [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [centre_of [$pin getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap pin $pins {list [lindex [centre_of [$pin getInst]] $axis] $pin}]]
  set cut [expr {$count * ($buffers / 2) / $buffers}]
  return [concat [split_cluster [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 1}]] \
    [split_cluster [lmap entry [lrange $keyed $cut end] {lindex $entry 1}]]]
}

set source [[$block findBTerm scan_en] getNet]
set old_repeaters {}
set pins {}
foreach sink [sinks_behind $source 0] {
  lassign $sink pin inversions
  if {$inversions % 2} {
    error "[[[$pin getInst] getMaster] getName] [[$pin getInst] getName]/[[$pin getMTerm] getName] takes scan_en inverted."
  }
  lappend pins $pin
}
foreach pin $pins {
  $pin disconnect
}
foreach inst $old_repeaters {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net != "NULL" && $net != $source && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# The tree's buffers are held. With scan_en at 0 in the functional constraints, the setup repair after
# the clock tree took out two thirds of them, which left 51 SE pins on one net and broke the slew limit
# at SS.
set level 0
set count 0
set tree_buffers {}
while {[llength $pins] > $fanout} {
  set inputs {}
  foreach cluster [split_cluster $pins] {
    set x 0
    set y 0
    foreach pin $cluster {
      lassign [centre_of [$pin getInst]] px py
      incr x $px
      incr y $py
    }
    set buffer [odb::dbInst_create $block $tree_cell "scan_en_tree_${level}_$count"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$count"]
    [$buffer findITerm Y] connect $net
    foreach pin $cluster {
      $pin connect $net
    }
    $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend inputs [$buffer findITerm A]
    incr count
  }
  set pins $inputs
  incr level
}
foreach pin $pins {
  $pin connect $source
}
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
puts "scan_en drives $count buffers in $level levels."

global_connect
