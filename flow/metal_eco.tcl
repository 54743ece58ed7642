# Run as the flow's run step. METAL_START names the routed database to change, METAL_RESULT the folder that
# gets the changed database, its DEF and netlist, and the lists of spares used and nets routed again.
source $::env(SCRIPTS_DIR)/util.tcl

# CHANGE
# The revision field after the fix, and the fix: the register's next state passes through an AND with an
# enable held on, built from spares of the region's group nearest to the register. The section NEXT STATE
# THROUGH A SPARE AND makes the connections, and the next fix replaces that section.
set revision 0x1301
set register_pattern {u_csr.ack_error*}
set spare_region lane1
set eco_name metal_eco_1

set thread_count 4
set route_thread_count 8
set_thread_count $thread_count

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(METAL_START)
set block [ord::get_db_block]
set out_dir $::env(METAL_RESULT)
file mkdir $out_dir

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# EDITS
# Every net that loses or gains a pin is routed again. Cells and nets held by dont_touch are freed for the
# edit and the routing, and held again at the end.
set touched [dict create]
set freed {}
set used_spares {}

proc free_object {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::freed $object
  }
}

proc rewire {iterm net} {
  free_object [$iterm getInst]
  set old_net [$iterm getNet]
  if {$old_net != "NULL"} {
    free_object $old_net
    dict set ::touched [$old_net getName] $old_net
    $iterm disconnect
  }
  if {$net != "NULL"} {
    free_object $net
    $iterm connect $net
    dict set ::touched [$net getName] $net
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output pin."
}

proc db_inst {args} {
  set cells [get_cells -quiet {*}$args]
  if {[llength $cells] != 1} {
    error "Expected one cell for get_cells $args, found [llength $cells]."
  }
  return [sta::sta_to_db_inst $cells]
}

proc distance_um {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
}

global_route -start_incremental

# REVISION FIELD
# Each bit's net is driven either by the bit's own tie or by the spare tie of the other value beside it.
set revision_bits [dict create]
foreach cell [get_cells -quiet {u_csr.g_revision*.u_tie}] {
  set tie [sta::sta_to_db_inst $cell]
  regexp {g_revision\\?\[([0-9]+)\\?\]} [$tie getName] -> bit
  dict set revision_bits $bit [list $tie [db_inst spare_revision_$bit]]
}
if {[dict size $revision_bits] != 16} {
  error "Expected 16 revision tie cells, found [dict size $revision_bits]."
}

proc bit_driver {ties} {
  foreach inst $ties {
    if {[[output_iterm $inst] getNet] != "NULL"} {
      return $inst
    }
  }
  error "Neither [[lindex $ties 0] getName] nor [[lindex $ties 1] getName] drives a net."
}

proc revision_field {revision_bits} {
  set value 0
  dict for {bit ties} $revision_bits {
    if {[string match TIEHI* [[[bit_driver $ties] getMaster] getName]]} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  return [format 0x%04X $value]
}

set start_revision [revision_field $revision_bits]
dict for {bit ties} $revision_bits {
  set driver [bit_driver $ties]
  set high [string match TIEHI* [[$driver getMaster] getName]]
  if {$high == (($revision >> $bit) & 1)} {
    continue
  }
  set other [lindex $ties [expr {1 - [lsearch $ties $driver]}]]
  set net [[output_iterm $driver] getNet]
  rewire [output_iterm $driver] NULL
  rewire [output_iterm $other] $net
  lappend used_spares [$other getName]
}
set new_revision [revision_field $revision_bits]
if {$new_revision != [format 0x%04X $revision]} {
  error "Revision field reads $new_revision after the edit."
}
puts "Revision field $start_revision changed to $new_revision."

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

# ROUTING
# Only the touched nets lose their wires. An ECO route can stop on a pin without an access point on a net
# that was not touched, so that net loses its wires too and the route runs again, at most three times.
foreach net [dict values $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

for {set attempt 1} {1} {incr attempt} {
  set_thread_count $route_thread_count
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1}]
  set route_log [utl::teeStringEnd]
  set_thread_count $thread_count
  if {!$failed} {
    break
  }
  set blocked {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend blocked [$iterm getNet]
    }
  }
  if {$blocked == {} || $attempt == 3} {
    error "Detailed routing failed on attempt $attempt."
  }
  foreach net $blocked {
    puts "No access to a pin of [$net getName]: its wires are routed again."
    free_object $net
    dict set touched [$net getName] $net
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

foreach object $freed {
  $object setDoNotTouch 1
}

# CHECKS
# A metal-only change keeps every cell where it was, and adds none.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    error "Cell $name was added."
  }
  if {[dict get $start_places $name] != [concat [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [dict size $start_places] != [llength [$block getInsts]]} {
  error "$moved cells moved, [dict size $start_places] cells at the start and\
    [llength [$block getInsts]] now."
}
check_antennas -report_file $out_dir/antennas.rpt

# RESULTS
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v -remove_cells [find_physical_only_masters]

set file [open $out_dir/spares_used.txt w]
puts $file [join $used_spares \n]
close $file
set file [open $out_dir/nets_routed.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "[llength $used_spares] spares used ([join $used_spares {, }]), [dict size $touched] nets routed\
  again ([join [lsort [dict keys $touched]] {, }])."
