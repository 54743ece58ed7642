# The detailed placer keeps every cell that is not in a region's group out of that region, so a buffer
# that a step adds in a lane end must join the lane end's group before the next legalization, or it is
# moved out of its fence, away from its loads.
proc join_region_groups {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] != "NULL" || [$master isBlock] || [$inst isFixed] || [$master getType] != "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
        }
      }
    }
  }
  puts "$joined new cells joined the group of their lane end."
}
