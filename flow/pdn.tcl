# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and followpins on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 that carries the
# block's supply pins. M7 holds only the straps that join M6 to M8, at a wide pitch, since it is also
# the top signal layer.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.88 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0

# CHANNEL EDGES
# Rows end at the SRAM halos, where the nearest regular M5 pair can stand over 4 um from a row's end.
# The rails bridge that at tens of ohms, and the tree's leaf buffers gather in the channel mouths beside
# the macros, so a pair just outside each halo feeds those row ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_xl [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_pitch 5.4
set pair_width 0.312
set regular_offset 0.3
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend macro_spans [list [expr {([$box xMin] - [$halo xMin]) / double($dbu)}] \
      [expr {([$box xMax] + [$halo xMax]) / double($dbu)}]]
  }
}
foreach span $macro_spans {
  lassign $span west_edge east_edge
  foreach pair_xl [list [expr {$west_edge - 0.7}] [expr {$east_edge + 0.4}]] {
    set phase [expr {fmod($pair_xl - $grid_xl - $regular_offset, $strap_pitch)}]
    if {$phase < 0.6 || $phase > $strap_pitch - 0.6} {
      continue
    }
    set covered 0
    foreach other $macro_spans {
      if {$pair_xl + $pair_width > [lindex $other 0] && $pair_xl < [lindex $other 1]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset [expr {$pair_xl - $grid_xl}] -number_of_straps 1 -snap_to_grid
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the cut spacing of V6 and the wire checks of V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Each macro's supply pins are M4 stripes across its whole width; the core M5 straps land on them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

# TOP LAYER RESISTANCE
# The technology LEF gives M8 and M9 no resistance, which stops the grid's drop analysis. These are
# the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
