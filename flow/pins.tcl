# Hooks run inside a procedure, so what the procedures below share is declared global.
global die_xl die_yl die_xh die_yh ns_layer ew_layer ns_size ew_size track_offset track_pitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_xl [expr {[$die xMin] / double($dbu)}]
set die_yl [expr {[$die yMin] / double($dbu)}]
set die_xh [expr {[$die xMax] / double($dbu)}]
set die_yh [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]

# North and south pins are vertical M5 stubs, east and west pins horizontal M4 stubs, each on its own track.
set ns_layer M5
set ew_layer M4
set ns_size {0.024 0.192}
set ew_size {0.192 0.024}
set track_offset 0.012
set track_pitch 0.048

proc bit_range {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc on_track {value} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_row {names edge start pitch} {
  global die_xl die_yl die_xh die_yh ns_layer ew_layer ns_size ew_size
  set position $start
  foreach name $names {
    set location [on_track $position]
    switch $edge {
      south { place_pin -pin_name $name -layer $ns_layer -pin_size $ns_size -location [list $location $die_yl] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $ns_layer -pin_size $ns_size -location [list $location $die_yh] -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $ew_layer -pin_size $ew_size -location [list $die_xl $location] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $ew_layer -pin_size $ew_size -location [list $die_xh $location] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# A pitch of whole tracks that fits count pins into span, at most the preferred one
proc fit_pitch {span count preferred} {
  global track_pitch
  set tracks [expr {int(floor($span / ($count - 1) / $track_pitch))}]
  set pitch [expr {min($preferred, $tracks * $track_pitch)}]
  if {$pitch < 2 * $track_pitch} {
    error "$count pins do not fit into $span um."
  }
  return $pitch
}

# LANE PINS, SOUTH EDGE
# The PHY's pin order, west to east, inside each lane group.
proc lane_pins {lane} {
  set names [bit_range tx${lane}_data 0 31]
  lappend names {*}[bit_range tx${lane}_ctrl 0 3]
  lappend names rx_rst${lane}_n
  lappend names {*}[bit_range rx${lane}_data 0 15]
  lappend names rx_clk${lane}
  lappend names {*}[bit_range rx${lane}_data 16 31]
  lappend names {*}[bit_range rx${lane}_ctrl 0 3]
  return $names
}

# Each group stays inside its lane end, clear of the SRAM row. The narrower west end is 30 um wide.
set lane_span 26.0
set lane0 [lane_pins 0]
set lane1 [lane_pins 1]
set lane_pitch [fit_pitch $lane_span [llength $lane0] 0.48]
place_row $lane0 south [expr {$core_xl + 2.0}] $lane_pitch
place_row $lane1 south [expr {$core_xh - 2.0 - ([llength $lane1] - 1) * $lane_pitch}] $lane_pitch

# TRANSACTION LAYER, ROUTER AND CORE, NORTH EDGE
# West to east: router, receive stream, core reset and clock at the centre, transmit stream.
set rtr_pins {rtr_valid rtr_sop rtr_eop rtr_next}
lappend rtr_pins {*}[bit_range rtr_dwen 0 1] {*}[bit_range rtr_data 0 63] rtr_ready
set tl_rx_pins {tl_rx_valid tl_rx_sop tl_rx_eop}
lappend tl_rx_pins {*}[bit_range tl_rx_dwen 0 1] {*}[bit_range tl_rx_data 0 63] tl_rx_ready
set tl_tx_pins {tl_tx_ready tl_tx_credit_p tl_tx_credit_np tl_tx_credit_cpl tl_tx_valid tl_tx_sop tl_tx_eop}
lappend tl_tx_pins {*}[bit_range tl_tx_dwen 0 1] {*}[bit_range tl_tx_data 0 63]

set centre [on_track [expr {($core_xl + $core_xh) / 2.0}]]
set west_count [expr {[llength $rtr_pins] + [llength $tl_rx_pins] + 2}]
set north_pitch [fit_pitch [expr {$centre - $core_xl - 2.0}] $west_count 0.96]
set north_pitch [expr {min($north_pitch, [fit_pitch [expr {$core_xh - $centre - 2.0}] [expr {[llength $tl_tx_pins] + 2}] 0.96])}]

place_row {core_clk} north $centre $north_pitch
place_row {core_rst_n} north [expr {$centre - $north_pitch}] $north_pitch
set tl_rx_start [expr {$centre - 2 * $north_pitch - [llength $tl_rx_pins] * $north_pitch}]
place_row $tl_rx_pins north $tl_rx_start $north_pitch
place_row $rtr_pins north [expr {$tl_rx_start - ([llength $rtr_pins] + 1) * $north_pitch}] $north_pitch
place_row $tl_tx_pins north [expr {$centre + 2 * $north_pitch}] $north_pitch

# AHB, EAST EDGE
# South to north, with hclk in the middle of the group.
set ahb_pins {hresetn hsel}
lappend ahb_pins {*}[bit_range htrans 0 1] hwrite {*}[bit_range hsize 0 2] hready {*}[bit_range haddr 0 11] {*}[bit_range hwdata 0 31]
lappend ahb_pins {*}[bit_range hrdata 0 31] hreadyout hresp
set ahb_pins [linsert $ahb_pins [expr {[llength $ahb_pins] / 2}] hclk]
set east_span [expr {$core_yh - $core_yl - 4.0}]
set east_pitch [fit_pitch $east_span [llength $ahb_pins] 0.96]
set east_start [expr {($core_yl + $core_yh) / 2.0 - ([llength $ahb_pins] - 1) * $east_pitch / 2.0}]
place_row $ahb_pins east $east_start $east_pitch

# TEST, WEST EDGE
# Each chain's input beside its output, and the two test controls in the middle.
set test_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    lappend test_pins scan_en test_mode
  }
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pitch [fit_pitch $east_span [llength $test_pins] 0.96]
set west_start [expr {($core_yl + $core_yh) / 2.0 - ([llength $test_pins] - 1) * $west_pitch / 2.0}]
place_row $test_pins west $west_start $west_pitch

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial] && [$bterm getFirstPinPlacementStatus] == "NONE"} {
    error "Port [$bterm getName] has no place in the pin plan."
  }
}
