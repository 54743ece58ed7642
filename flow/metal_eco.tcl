# Run as the flow's run step. METAL_START names the routed database to change, METAL_RESULT the folder that
# gets the changed database, its DEF and netlist, and the lists of spares used and nets routed again.
# METAL_CHANGES names the files that make the change, such as ECO 3's (flow/metal_eco3.tcl) or the metal-only
# trial's; they use the procedures of EDITS. Release 1.3.1's change (ECO 2) stands at that release's commit.
source $::env(SCRIPTS_DIR)/util.tcl

set thread_count 4
set route_thread_count [expr {[info exists ::env(METAL_ROUTE_THREADS)] ? $::env(METAL_ROUTE_THREADS) : 8}]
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

# REVISION FIELD
# Each bit's net is driven either by the bit's own tie or by the spare tie of the other value beside it.
# set_revision moves each bit that differs to the other tie.
proc revision_bits {} {
  set bits [dict create]
  foreach cell [get_cells -quiet {u_csr.g_revision*.u_tie}] {
    set tie [sta::sta_to_db_inst $cell]
    regexp {g_revision\\?\[([0-9]+)\\?\]} [$tie getName] -> bit
    dict set bits $bit [list $tie [db_inst spare_revision_$bit]]
  }
  if {[dict size $bits] != 16} {
    error "Expected 16 revision tie cells, found [dict size $bits]."
  }
  return $bits
}

proc bit_driver {ties} {
  foreach inst $ties {
    if {[[output_iterm $inst] getNet] != "NULL"} {
      return $inst
    }
  }
  error "Neither [[lindex $ties 0] getName] nor [[lindex $ties 1] getName] drives a net."
}

proc revision_field {bits} {
  set value 0
  dict for {bit ties} $bits {
    if {[string match TIEHI* [[[bit_driver $ties] getMaster] getName]]} {
      set value [expr {$value | (1 << $bit)}]
    }
  }
  return [format 0x%04X $value]
}

proc set_revision {revision} {
  set bits [revision_bits]
  set start_revision [revision_field $bits]
  dict for {bit ties} $bits {
    set driver [bit_driver $ties]
    set high [string match TIEHI* [[$driver getMaster] getName]]
    if {$high == (($revision >> $bit) & 1)} {
      continue
    }
    set other [lindex $ties [expr {1 - [lsearch $ties $driver]}]]
    set net [[output_iterm $driver] getNet]
    rewire [output_iterm $driver] NULL
    rewire [output_iterm $other] $net
    lappend ::used_spares [$other getName]
  }
  set new_revision [revision_field $bits]
  if {$new_revision != [format 0x%04X $revision]} {
    error "Revision field reads $new_revision after the edit."
  }
  puts "Revision field $start_revision changed to $new_revision."
}

# NETS AND CONES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC|ICG)} [[$inst getMaster] getName]]
}

# The registers and ports that a net's value is computed from, through gates only
proc cone_sources {net {seen {}}} {
  set sources {}
  set driver [net_driver $net]
  if {$driver == "NULL"} {
    return [list port:[$net getName]]
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list [$inst getName]]
  }
  if {[lsearch -exact $seen [$inst getName]] >= 0} {
    return {}
  }
  lappend seen [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL"} {
      lappend sources {*}[cone_sources [$iterm getNet] $seen]
    }
  }
  return [lsort -unique $sources]
}

# The free spare of a kind (nand2, inv, tielo and so on) nearest to a cell. A spare is in use once its
# output drives a net or an input has left its group's tie net (a spare flop's clock, for one).
proc spare_is_free {spare} {
  regexp {^(spare_[a-z0-9]+_[0-9]+)_} [$spare getName] -> group
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] == "INPUT"} {
      if {[$iterm getNet] == "NULL" || [[$iterm getNet] getName] != "${group}_low"} {
        return 0
      }
    } elseif {[$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_free_spare {kind near} {
  set best ""
  foreach cell [get_cells -quiet spare_*_${kind}_*] {
    set spare [sta::sta_to_db_inst $cell]
    if {![regexp "^spare_\[a-z0-9\]+_\[0-9\]+_${kind}_\[0-9\]+\$" [$spare getName]]} {
      continue
    }
    if {![spare_is_free $spare]} {
      continue
    }
    if {$best == "" || [distance_um $near $spare] < [distance_um $near $best]} {
      set best $spare
    }
  }
  if {$best == ""} {
    error "No free $kind spare left."
  }
  return $best
}

global_route -start_incremental

# CHANGE
if {[info exists ::env(METAL_CHANGES)] && $::env(METAL_CHANGES) != ""} {
  foreach change_file $::env(METAL_CHANGES) {
    puts "Change from [file tail $change_file]."
    source $change_file
  }
} else {
  error "METAL_CHANGES names no change."
}

# ROUTING
# Only the touched nets lose their wires. An ECO route can stop on a pin without an access point on a net
# that was not touched, so that net loses its wires too and the route runs again, at most three times.
foreach net [dict values $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose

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
# The pins whose paths the change touched, for their timing before and after
if {[info exists path_pins]} {
  set file [open $out_dir/path_pins.txt w]
  puts $file [join $path_pins \n]
  close $file
}
set file [open $out_dir/nets_routed.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "[llength $used_spares] spares used ([join $used_spares {, }]), [dict size $touched] nets routed\
  again ([join [lsort [dict keys $touched]] {, }])."
