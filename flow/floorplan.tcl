# Hooks run inside a procedure, so what the procedures below share is declared global.
global block dbu core_xl core_yl core_yh site_width scan_flop_area macro_master macro_width channel channels halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap_to_site {x} {
  global core_xl site_width
  return [expr {$core_xl + round(($x - $core_xl) / $site_width) * $site_width}]
}

# Whether a name lies under one of the given instance paths, in a flat netlist (dots) or a
# hierarchical one (slashes)
proc under {name paths} {
  set name [string map {\\ {}} $name]
  foreach path $paths {
    set next [string index $name [string length $path]]
    if {[string first $path $name] == 0 && $next in {. / \[}} {
      return 1
    }
  }
  return 0
}

proc instances_under {paths} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[under [$inst getName] $paths]} {
      lappend found $inst
    }
  }
  return $found
}

# REGIONS
# Each lane end is a fence for its lane logic, its transmit output registers and its recovered-clock
# tree, beside the lane's pins. The east end also holds the bus interface and the registers, beside
# the AHB pins. Deskew and bonding form a third fence at the centre of the logic band, so that both
# lanes reach them over the same distance and the frame parser's storage stays whole to the west.
set west_end 30.0
set east_end 45.0
set regions [list \
  lane0_end west \
    {u_lane_rx0 u_rst_rx0 u_tx_stripe.lane0_q} \
    {rx0_* tx0_* rx_clk0 rx_rst0_n} \
  lane1_end east \
    {u_lane_rx1 u_rst_rx1 u_tx_stripe.lane1_q u_ahb_slave u_csr u_rst_h u_rst_hs_h} \
    {rx1_* tx1_* rx_clk1 rx_rst1_n h*} \
  deskew_bond centre \
    {u_deskew0 u_deskew1 u_bond} \
    {}]

# Registers, clock gates and macros go to a region by their hierarchical names and ports by theirs;
# what matches no region stays in the centre.
set owner [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm CLK] == "NULL"} {
    continue
  }
  dict set owner $inst centre
  foreach {name anchor paths ports} $regions {
    if {[under [$inst getName] $paths]} {
      dict set owner $inst $name
    }
  }
}
foreach bterm [$block getBTerms] {
  dict set owner $bterm centre
  foreach {name anchor paths ports} $regions {
    foreach pattern $ports {
      if {[string match $pattern [$bterm getName]]} {
        dict set owner $bterm $name
      }
    }
  }
}

# A flat netlist names no logic cell after its module, so logic joins the region of its nearest
# registers and ports, found breadth first over nets of up to 32 pins. Logic as near to two
# regions stays in the centre.
proc local_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 32} {
      lappend nets $net
    }
  }
  return $nets
}

set frontier {}
dict for {object name} $owner {
  if {[string match *dbInst* $object]} {
    lappend frontier {*}[local_nets $object]
  } elseif {[$object getNet] != "NULL"} {
    lappend frontier [$object getNet]
  }
}
while {[llength $frontier] > 0} {
  set found [dict create]
  foreach net [lsort -unique $frontier] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $owner $inst]} {
        dict lappend found $inst {*}[lmap pin [$net getITerms] {
          expr {[dict exists $owner [$pin getInst]] ? [dict get $owner [$pin getInst]] : [continue]}}]
        dict lappend found $inst {*}[lmap bterm [$net getBTerms] {dict get $owner $bterm}]
      }
    }
  }
  set frontier {}
  dict for {inst names} $found {
    set names [lsort -unique $names]
    dict set owner $inst [expr {[llength $names] == 1 ? [lindex $names 0] : "centre"}]
    lappend frontier {*}[local_nets $inst]
  }
}

# Each lane-end fence spans its end's width and rises from the south edge, beside the lane pins, only
# as far as its cells need at the fence density: their area, every plain flop counted as the scan flop
# that replaces it, over the fence density, in whole rows. The detailed placer keeps every other cell
# out of a fence, so a fence of the whole core height would leave most of its lane end empty; above
# the fence the lane end is room for the centre's logic. The centre fence spans the logic band above
# the SRAM row and is as wide as its cells need.
source [file join [file dirname [info script]] spare_plan.tcl]
set fence_density 0.50
# The lane-end fences are sized at 48%. The tree, repair and hold buffers add about 6% to a fence's cells,
# and release 1.3's fences ended at 53.0 and 53.5% placed density when sized at 50%, and lane 0's at 53.1%
# at 49%, over the 53% that keeps room for a later ECO.
set lane_fence_density 0.48
set row_height 0.27
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu) / $dbu}]
set macro_master fakeram_256x64
set halo 2.0
set band_yl [expr {$core_yl + [[[ord::get_db] findMaster $macro_master] getHeight] / double($dbu) + $halo}]

proc fence_area {inst} {
  global dbu scan_flop_area
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    return $scan_flop_area
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

foreach {name anchor paths ports} $regions {
  set cell_area 0.0
  set count 0
  dict for {object owner_name} $owner {
    if {$owner_name == $name && [string match *dbInst* $object] && ![[$object getMaster] isBlock]} {
      set cell_area [expr {$cell_area + [fence_area $object]}]
      incr count
    }
  }
  # The spare groups that the fence will hold count in its area, and their number follows the fence's
  # size, so the size is found twice.
  set spare_area 0.0
  foreach pass {first second} {
    set needed [expr {($cell_area + $spare_area) / ($anchor == "centre" ? $fence_density : $lane_fence_density)}]
    switch $anchor {
      west - east {
        set width [expr {$anchor == "west" ? $west_end : $east_end}]
        set xl [expr {$anchor == "west" ? $core_xl : $core_xh - $east_end}]
        set xh [expr {$xl + $width}]
        set yl $core_yl
        set yh [expr {min($core_yh, $core_yl + ceil($needed / $width / $row_height) * $row_height)}]
      }
      centre {
        set yl [expr {$core_yl + ceil(($band_yl - $core_yl) / $row_height) * $row_height}]
        set yh $core_yh
        set half [expr {ceil($needed / ($yh - $yl) / 2.0 / $site_width) * $site_width}]
        set xl [snap_to_site [expr {($core_xl + $core_xh) / 2.0 - $half}]]
        set xh [expr {$xl + 2 * $half}]
      }
    }
    set spare_area [expr {[llength [spare_centres $xl $yl $xh $yh]] * [spare_group_area]}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $xl] [to_dbu $yl] [to_dbu $xh] [to_dbu $yh]
  set group [odb::dbGroup_create $region $name]
  dict for {object owner_name} $owner {
    if {$owner_name == $name && [string match *dbInst* $object]} {
      $group addInst $object
    }
  }
  puts [format "Region %s holds %d instances, %.1f um2 as scan flops and %.1f um2 of spares, in %.2f x %.2f um at (%.2f, %.2f)." \
    $name $count $cell_area $spare_area [expr {$xh - $xl}] [expr {$yh - $yl}] $xl $yl]
}

# SRAM ROW
# The macros stand flush with the south edge in back-to-back pairs. Each macro has all its pins on
# its west edge (M4), so the west macro of a pair stays R0 and the east one is mirrored (MY), and
# both pin edges face a channel that holds the wrapper registers.
set channel 10.0
set centre_gap 4.0

proc macros_under {path} {
  global macro_master
  set found {}
  foreach inst [instances_under [list $path]] {
    if {[[$inst getMaster] getName] == $macro_master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

set receive_macros [macros_under u_rx_buffer]
set replay_macros [macros_under u_tx_dll]
set all_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] == $macro_master ? $inst : [continue]}}]
if {[llength $receive_macros] % 2 || [llength $replay_macros] % 2 || [llength $receive_macros] == 0 || [llength $replay_macros] == 0
    || [llength $receive_macros] + [llength $replay_macros] != [llength $all_macros]} {
  error "Expected the SRAMs in pairs under the receive and replay buffers, found [llength $receive_macros] and\
    [llength $replay_macros] of [llength $all_macros]."
}
set receive_pairs [expr {[llength $receive_macros] / 2}]
set replay_pairs [expr {[llength $replay_macros] / 2}]
set macro_width [expr {[[[lindex $receive_macros 0] getMaster] getWidth] / double($dbu)}]

set channels {}

proc place_pair {pair x} {
  global core_yl halo macro_width channel channels
  set x [snap_to_site $x]
  foreach inst $pair orient {R0 MY} offset {0 1} {
    $inst setOrient $orient
    $inst setLocation [to_dbu [expr {$x + $offset * $macro_width}]] [to_dbu $core_yl]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [to_dbu $halo] 0 [to_dbu $halo] [to_dbu $halo]
  }
  lappend channels [list [expr {$x - $channel}] $x] [list [expr {$x + 2 * $macro_width}] [expr {$x + 2 * $macro_width + $channel}]]
}

# Where the replay pairs fit between the centre and the east end, the receive pairs sit west of the
# centre and the replay pairs east of it, so each buffer lies under its own half of the link layers.
# Between the replay pairs one channel serves the pins of both neighbours; it widens to two channels
# where the centre band has the room.
set centre [expr {($core_xl + $core_xh) / 2.0}]
set replay_room [expr {$core_xh - $east_end - $centre - $centre_gap / 2.0 - $replay_pairs * 2 * $macro_width - 2 * $channel}]
set middle_channel [expr {$replay_pairs > 1 ? min(2 * $channel, $replay_room / ($replay_pairs - 1)) : $channel}]
set receive_room [expr {$centre - $centre_gap / 2.0 - $core_xl - $west_end - $receive_pairs * (2 * $macro_width + $channel)}]
if {$middle_channel >= $channel && $receive_room >= 0} {
  set receive_x [expr {$centre - $centre_gap / 2.0 - $channel - 2 * $macro_width}]
  for {set pair [expr {$receive_pairs - 1}]} {$pair >= 0} {incr pair -1} {
    place_pair [lrange $receive_macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] $receive_x
    set receive_x [expr {$receive_x - $channel - 2 * $macro_width}]
  }
  set replay_x [expr {$centre + $centre_gap / 2.0 + $channel}]
  for {set pair 0} {$pair < $replay_pairs} {incr pair} {
    place_pair [lrange $replay_macros [expr {2 * $pair}] [expr {2 * $pair + 1}]] $replay_x
    set replay_x [expr {$replay_x + 2 * $macro_width + $middle_channel}]
  }
  puts "SRAM row: $receive_pairs receive pairs west of the centre, $replay_pairs replay pairs east of it."
} else {
  # Otherwise the row runs east from lane 0's end, receive pairs first, with one channel of the pins of both
  # neighbours between two pairs.
  set x [expr {$core_xl + $west_end + $channel}]
  foreach pair [concat [lmap {low high} $receive_macros {list $low $high}] [lmap {low high} $replay_macros {list $low $high}]] {
    place_pair $pair $x
    set x [expr {$x + 2 * $macro_width + $channel}]
  }
  set row_end [expr {$x - $channel}]
  if {$row_end + $channel > $core_xh - $east_end} {
    error "The SRAM row ends at $row_end um, less than a channel short of lane 1's end at [expr {$core_xh - $east_end}] um."
  }
  puts [format "SRAM row: %d receive and %d replay pairs from lane 0's end, %.1f um short of lane 1's end." \
    $receive_pairs $replay_pairs [expr {$core_xh - $east_end - $row_end}]]
}

# CHANNEL MOUTHS
# Soft blockages over the top of each channel keep the logic band from spilling into it, so the
# wires of the wrapper registers leave the channel without crowding its mouth.
set macro_top [expr {$core_yl + [[[lindex $receive_macros 0] getMaster] getHeight] / double($dbu)}]
set mouth_depth 8.0

# Channels that touch, as between the replay pairs, get one blockage.
set merged {}
foreach span [lsort -real -index 0 $channels] {
  lassign $span xl xh
  if {[llength $merged] > 0 && $xl <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($xh, [lindex $merged end 1])}]
  } else {
    lappend merged $span
  }
}
foreach span $merged {
  lassign $span xl xh
  set blockage [odb::dbBlockage_create $block [to_dbu $xl] [to_dbu [expr {$macro_top - $mouth_depth}]] \
    [to_dbu $xh] [to_dbu [expr {$macro_top + $halo}]]]
  $blockage setSoft
}
