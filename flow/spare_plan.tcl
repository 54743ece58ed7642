# SPARE GROUPS
# One group holds what a fix of a few gates and two or three flops needs, in any clock domain. Each
# group's tie cell holds every input of its spares low.
set ::spare_mix {
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  nand3 NAND3x1 1
  nor3 NOR3x1 1
  inv INVx2 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2 XOR2x1 1
  ao22 AO22x1 1
  buf BUFx2 2
  flop SDFHx1 3
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}
set ::spare_tie TIELOx1

# Groups stand on a grid of at most 33 x 36 um in each region, one at the centre of each tile, so that
# no point of a region lies more than 34.5 um (x plus y) from a group.
set ::spare_tile {33.0 36.0}

proc spare_master {cell} {
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
}

proc spare_group_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach {kind cell count} [concat $::spare_mix [list tie $::spare_tie 1]] {
    set master [spare_master $cell]
    set total [expr {$total + $count * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $total
}

# Group centres of a box in um, one for each tile
proc spare_centres {xl yl xh yh} {
  lassign $::spare_tile tile_x tile_y
  set columns [expr {max(1, int(ceil(($xh - $xl) / $tile_x - 1e-6)))}]
  set rows [expr {max(1, int(ceil(($yh - $yl) / $tile_y - 1e-6)))}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list \
        [expr {$xl + ($column + 0.5) * ($xh - $xl) / $columns}] \
        [expr {$yl + ($row + 0.5) * ($yh - $yl) / $rows}]]
    }
  }
  return $centres
}
