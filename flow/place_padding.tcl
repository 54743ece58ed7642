# ROUTER FIFO PADDING
# The frame parser's router FIFO is 144 entries of 33 flops, read through two 72-to-1 multiplexers.
# Its flops end up in columns whose read wiring runs up and down the core, and at the density of the
# other logic its vertical tracks overflowed global routing. Three free sites on each side of these
# flops give the multiplexers room among them during global placement.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_rx_frame.g_entry*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] findMTerm CLK] != "NULL"} {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances [get_cells $padded] -left 3 -right 3
puts "[llength $padded] router FIFO flops padded by three sites on each side."

# CHANNEL TOP ROWS
# The top rows between two macros end at the macros' halos, and their rails reach the grid only at their
# ends. Release 1.3's first layouts put eight clock leaf buffers into such a row at one channel's east end
# and read 24 mV of VSS drop there (3.5%), so the top three rows of each channel stay empty. The blockages
# leave out the fixed end and tap cells of those rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(2.0 * $dbu)}]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set top_yl [expr {$macro_top + $halo - round(0.8 * $dbu)}]
set blocked_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $top_yl || [$box yMin] >= $macro_top + $halo \
      || [$box xMin] <= [$core xMin] || [$box xMax] >= [$core xMax]} {
    continue
  }
  set fixed {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst isFixed] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] \
        && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
      lappend fixed [list [$cell xMin] [$cell xMax]]
    }
  }
  set x [$box xMin]
  foreach span [concat [lsort -integer -index 0 $fixed] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span fixed_xl fixed_xh
    if {$fixed_xl > $x} {
      odb::dbBlockage_create $block $x [$box yMin] $fixed_xl [$box yMax]
    }
    set x [expr {max($x, $fixed_xh)}]
  }
  incr blocked_rows
}
puts "$blocked_rows channel top rows kept empty."

source [file join [file dirname [info script]] port_buffers.tcl]
hold_reset_port_buffers
