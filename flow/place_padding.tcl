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
