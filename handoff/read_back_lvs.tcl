source [file dirname [info script]]/kit.tcl

# Taps, fillers and decaps have no Liberty, and linking says so for each master.
read_kit_lefs
read_cleanly $::env(NETLIST) {
  read_verilog $::env(NETLIST)
}
link_design silistra_dll

# Every cell on both supplies, taps, fillers and decaps included
set block [ord::get_db_block]
set physical 0
set unsupplied {}
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr physical
  }
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
      lappend unsupplied "[$inst getName]/$supply"
    }
  }
}
set count [llength [$block getInsts]]
if {$count == 0 || $physical == 0} {
  give_up "$::env(NETLIST) links with $count cells, $physical of them taps, fillers or decaps"
}
if {[llength $unsupplied] > 0} {
  give_up "[llength $unsupplied] supply pins unconnected, first [lrange $unsupplied 0 4]"
}
set out [open $::env(REPORT) w]
puts $out "LVS netlist read-back: $count cells, $physical of them taps, fillers or decaps, each on VDD and VSS"
puts $out "netlist $::env(NETLIST)"
close $out
