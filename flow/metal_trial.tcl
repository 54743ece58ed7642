# The metal-only trial's change, sourced by flow/metal_eco.tcl through METAL_CHANGES. The revision field
# after the fix, and the fix: the register's next state passes through an AND with an enable held on,
# built from spares of the region's group nearest to the register.
set revision 0x1401
set register_pattern {u_csr.ack_error*}
set spare_region lane1
set eco_name metal_eco_1

set_revision $revision

# NEXT STATE THROUGH A SPARE AND
# A NAND2 of the group nearest to the register takes the next state and the group's TIEHI, and an
# inverter after it drives the register's D pin. Spares whose outputs drive a net are in use already.
set register [db_inst -filter is_sequential==1 $register_pattern]
set d_pin [$register findITerm D]
set next_state [$d_pin getNet]

set nand ""
foreach cell [get_cells -quiet spare_${spare_region}_*_nand2_*] {
  set spare [sta::sta_to_db_inst $cell]
  if {[[output_iterm $spare] getNet] != "NULL"} {
    continue
  }
  if {$nand == "" || [distance_um $register $spare] < [distance_um $register $nand]} {
    set nand $spare
  }
}
if {$nand == ""} {
  error "No free NAND2 spare in region $spare_region."
}
regexp {^(.*)_nand2_[0-9]+$} [$nand getName] -> group
set inverter ""
foreach cell [get_cells -quiet ${group}_inv_*] {
  set spare [sta::sta_to_db_inst $cell]
  if {$inverter == "" && [[output_iterm $spare] getNet] == "NULL"} {
    set inverter $spare
  }
}
if {$inverter == ""} {
  error "No free inverter spare in group $group."
}
set tie_high [db_inst ${group}_tiehi_*]

# The group's TIEHI may already hold the enable of an earlier fix, and this fix then uses it too.
set enable [[output_iterm $tie_high] getNet]
if {$enable == "NULL"} {
  set enable [odb::dbNet_create $block ${eco_name}_enable]
  rewire [output_iterm $tie_high] $enable
}
set nand_out [odb::dbNet_create $block ${eco_name}_nand]
set and_out [odb::dbNet_create $block ${eco_name}_next]
rewire [$nand findITerm A] $next_state
rewire [$nand findITerm B] $enable
rewire [$nand findITerm Y] $nand_out
rewire [$inverter findITerm A] $nand_out
rewire [$inverter findITerm Y] $and_out
rewire $d_pin $and_out
lappend used_spares [$nand getName] [$inverter getName] [$tie_high getName]
puts "[$register getName] D: [$next_state getName] through [$nand getName] and\
  [$inverter getName] ([format %.1f [distance_um $register $nand]] um away), enable from [$tie_high getName]."

