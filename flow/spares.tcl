source [file join [file dirname [info script]] spare_plan.tcl]
source [file join [file dirname [info script]] region_groups.tcl]

# This script follows the scan stitch in one hook, so its own shared names start with spare.
set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_count 0

proc spare_um {value} {
  return [expr {$value / double($::spare_dbu)}]
}

proc spare_dbu {value} {
  return [expr {round($value * $::spare_dbu)}]
}

proc spare_box {box} {
  return [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# One group at (x, y): the spares in three rows around the centre, for the placer to legalize, all
# inputs on the group's tie cell, nothing on the outputs
proc add_spare_group {name x y fence} {
  set block $::spare_block
  set cells [list [list tie $::spare_tie]]
  foreach {kind cell count} $::spare_mix {
    for {set index 1} {$index <= $count} {incr index} {
      lappend cells [list ${kind}_$index $cell]
    }
  }
  set tie_net [odb::dbNet_create $block ${name}_low]
  set row_height 0.27
  set row_width 0.0
  foreach entry $cells {
    set row_width [expr {$row_width + [spare_um [[spare_master [lindex $entry 1]] getWidth]] / 3.0}]
  }
  set offsets {0 0 0}
  set row 0
  foreach entry $cells {
    lassign $entry kind cell
    set master [spare_master $cell]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    set cell_x [expr {$x - $row_width / 2 + [lindex $offsets $row]}]
    set cell_y [expr {$y + ($row - 1) * $row_height}]
    $inst setLocation [spare_dbu $cell_x] [spare_dbu $cell_y]
    $inst setPlacementStatus PLACED
    lset offsets $row [expr {[lindex $offsets $row] + [spare_um [$master getWidth]]}]
    if {$fence != ""} {
      $fence addInst $inst
    }
    set row [expr {($row + 1) % 3}]
    foreach mterm [$master getMTerms] {
      set iterm [$inst findITerm [$mterm getName]]
      if {$kind == "tie" && [$mterm getIoType] == "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {$kind != "tie" && [$mterm getIoType] == "INPUT"} {
        $iterm connect $tie_net
      }
    }
    # Flops stay free until the clock tree is built, since a held flop stops the tree builder.
    if {![string match flop_* $kind]} {
      $inst setDoNotTouch 1
    }
    incr ::spare_count
  }
  $tie_net setDoNotTouch 1
}

# REGIONS
# The lane-end fences, the deskew fence, each lane end above its fence, the logic band on either side
# of the deskew fence, and the SRAM row's free spans: the room west of the receive pair and the
# channels between the macros, each inside the macros' halos.
set block $::spare_block
set core [spare_box [$block getCoreArea]]
lassign $core core_xl core_yl core_xh core_yh
set fences [dict create]
foreach region [$block getRegions] {
  dict set fences [$region getName] [spare_box [lindex [$region getBoundaries] 0]]
}
lassign [dict get $fences lane0_end] lane0_xl lane0_yl lane0_xh lane0_yh
lassign [dict get $fences lane1_end] lane1_xl lane1_yl lane1_xh lane1_yh
lassign [dict get $fences deskew_bond] deskew_xl deskew_yl deskew_xh deskew_yh

set halo 2.0
set macro_spans {}
set macro_top $core_yl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [spare_box [$inst getBBox]] xl yl xh yh
    lappend macro_spans [list [expr {$xl - $halo}] [expr {$xh + $halo}]]
    set macro_top [expr {max($macro_top, $yh + $halo)}]
  }
}
set sram_spans {}
set free_xl $lane0_xh
foreach span [lsort -real -index 0 $macro_spans] {
  lassign $span xl xh
  if {$xl > $free_xl} {
    lappend sram_spans [list $free_xl $xl]
  }
  set free_xl [expr {max($free_xl, $xh)}]
}
if {$free_xl < $lane1_xl} {
  lappend sram_spans [list $free_xl $lane1_xl]
}

set spare_regions [list \
  lane0 [list [list $lane0_xl $lane0_yl $lane0_xh $lane0_yh]] \
  lane1 [list [list $lane1_xl $lane1_yl $lane1_xh $lane1_yh]] \
  westend [list [list $lane0_xl $lane0_yh $lane0_xh $core_yh]] \
  eastend [list [list $lane1_xl $lane1_yh $lane1_xh $core_yh]] \
  deskew [list [list $deskew_xl $deskew_yl $deskew_xh $deskew_yh]] \
  bandwest [list [list $lane0_xh $macro_top $deskew_xl $core_yh]] \
  bandeast [list [list $deskew_xh $macro_top $lane1_xl $core_yh]] \
  sramrow [lmap span $sram_spans {list [lindex $span 0] $core_yl [lindex $span 1] $macro_top}]]

# The fenced regions' spares join the fence's group by name, since tie cells are no plain core cells
# and the flow's own joining passes them by.
set fence_of [dict create lane0 lane0_end lane1 lane1_end deskew deskew_bond]
foreach {region boxes} $spare_regions {
  set fence ""
  if {[dict exists $fence_of $region]} {
    set fence [$block findGroup [dict get $fence_of $region]]
  }
  set index 0
  foreach box $boxes {
    foreach centre [spare_centres {*}$box] {
      add_spare_group spare_${region}_[incr index] {*}$centre $fence
    }
  }
  puts "Region $region: $index spare groups."
}

# REVISION FIELD
# Each revision tie gets a tie of the other value in the next sites of its row, so a metal-only fix can
# move the bit's net from one to the other. Both are set on legal sites and fixed there, clear of the
# fixed cells and of each other, since the legalizer would otherwise part them by several microns.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed_boxes [spare_box [$inst getBBox]]
  }
}

proc spare_clear {xl yl xh yh boxes} {
  foreach box $boxes {
    lassign $box bxl byl bxh byh
    if {$xl < $bxh - 1e-6 && $xh > $bxl + 1e-6 && $yl < $byh - 1e-6 && $yh > $byl + 1e-6} {
      return 0
    }
  }
  return 1
}

foreach inst [$block getInsts] {
  if {![regexp {^u_csr\.g_revision\[(\d+)\]\.u_bit\.g_(high|low)\.u_tie$} [string map {\\ {}} [$inst getName]] -> bit value]} {
    continue
  }
  set other [spare_master [expr {$value == "high" ? "TIELOx1" : "TIEHIx1"}]]
  set spare [odb::dbInst_create $block $other spare_revision_$bit]
  if {[$inst getGroup] != "NULL"} {
    [$inst getGroup] addInst $spare
  }
  lassign [spare_box [$inst getBBox]] xl yl xh yh
  set row_found ""
  foreach row [$block getRows] {
    lassign [spare_box [$row getBBox]] rxl ryl rxh ryh
    if {$xl < $rxl || $xl > $rxh - 2.0} {
      continue
    }
    if {$row_found == "" || abs($ryl - $yl) < abs($row_y - $yl)} {
      set row_found $row
      set row_y $ryl
      set row_x $rxl
      set row_height [expr {$ryh - $ryl}]
    }
  }
  set site [spare_um [[$row_found getSite] getWidth]]
  set width [expr {[spare_um [[$inst getMaster] getWidth]] + [spare_um [$other getWidth]]}]
  set x [expr {$row_x + round(($xl - $row_x) / $site) * $site}]
  while {![spare_clear $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}] $fixed_boxes]} {
    set x [expr {$x + $site}]
  }
  foreach cell [list $inst $spare] offset [list 0 [spare_um [[$inst getMaster] getWidth]]] {
    $cell setOrient [$row_found getOrient]
    $cell setLocation [spare_dbu [expr {$x + $offset}]] [spare_dbu $row_y]
    $cell setPlacementStatus FIRM
  }
  lappend fixed_boxes [list $x $row_y [expr {$x + $width}] [expr {$row_y + $row_height}]]
  $spare setDoNotTouch 1
  incr ::spare_count
}

join_region_groups
global_connect
puts "$::spare_count spare cells added."
