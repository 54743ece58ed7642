# ECO 3 on release 1.4's routed layout, sourced by flow/metal_eco.tcl through METAL_CHANGES. The transmit
# intake takes no new TLP while the replay buffer is exactly full: its fill reads 0 and a TLP is held.
set revision 0x1401

set_revision $revision

# ROOM LOGIC OF RELEASE 1.4
# The intake register's next state is an AO32 whose A3 input is the room test, fill <= 990. The room test
# is a NAND2 of fill >= 479 on bits 8:0 and fill bit 9. Each fill bit is a sum output of the subtractor
# that feeds the test, some of them inverted. The names below are release 1.4's, and each is checked by
# query, so that the change stops on any other netlist.
set register [db_inst -filter is_sequential==1 {u_tx_dll.in_ready_q*}]
set next_gate [[net_driver [[$register findITerm D] getNet]] getInst]
if {[$next_gate getName] != "_57907_" || ![string match AO32* [[$next_gate getMaster] getName]]} {
  error "The intake register's D is driven by [$next_gate getName], not the AO32 _57907_."
}
set room_gate [db_inst _57905_]
set room_net [[$next_gate findITerm A3] getNet]
if {$room_net != [[output_iterm $room_gate] getNet] || ![string match NAND2* [[$room_gate getMaster] getName]]} {
  error "The AO32's A3 is not driven by the NAND2 _57905_."
}
if {[llength [$room_net getITerms]] != 2} {
  error "The room net [$room_net getName] has loads beyond the AO32."
}
set upper_net [[$room_gate findITerm A] getNet]
set bit9_net [[$room_gate findITerm B] getNet]

# Fill bits: net, polarity (1 where the net is the bit, 0 where it is the bit's complement)
set fill_bits {
  0 _37596_ 0
  1 _37578_ 0
  2 _37580_ 1
  3 _37582_ 0
  4 _37584_ 1
  5 _37586_ 0
  6 _37588_ 1
  7 _37591_ 1
  8 _37593_ 0
  9 _37595_ 1
}
set bit_nets [dict create]
foreach {bit name polarity} $fill_bits {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "Fill bit $bit: net $name is missing."
  }
  set expected {}
  for {set index 0} {$index <= $bit} {incr index} {
    lappend expected "u_tx_dll.oldest_start_q\[$index\]\$_DFFE_PP_" "u_tx_dll.write_addr_q\[$index\]\$_DFFE_PP_"
  }
  set sources [string map {\\ {}} [cone_sources $net]]
  foreach source [list "u_tx_dll.oldest_start_q\[$bit\]\$_DFFE_PP_" "u_tx_dll.write_addr_q\[$bit\]\$_DFFE_PP_"] {
    if {[lsearch -exact $sources $source] < 0} {
      error "Fill bit $bit: net $name does not depend on $source."
    }
  }
  foreach source $sources {
    if {[lsearch -exact $expected $source] < 0} {
      error "Fill bit $bit: net $name depends on $source."
    }
  }
  dict set bit_nets $bit $net
}
if {$bit9_net != [dict get $bit_nets 9]} {
  error "The room NAND2's B input is not fill bit 9."
}

# Held count: the AND of the held count's inverted outputs (zero), and its inverter (not zero)
set held_zero_net [$block findNet _27249_]
set held_net [$block findNet _27250_]
set expected {}
for {set index 0} {$index < 8} {incr index} {
  lappend expected "u_tx_dll.held_q\[$index\]\$_DFF_P_"
}
foreach net [list $held_zero_net $held_net] {
  if {$net == "NULL" || [string map {\\ {}} [cone_sources $net]] != [lsort $expected]} {
    error "The held count's zero test is not where release 1.4 has it."
  }
}
if {[[[net_driver $held_net] getInst] findITerm A] == "NULL" ||
    [[[[net_driver $held_net] getInst] findITerm A] getNet] != $held_zero_net} {
  error "Net _27250_ is not the inverse of _27249_."
}

# GUARD
# Exactly full is fill bits 0, 1, 3, 5 and 8 all low (their nets high), bits 2, 4, 6, 7 and 9 all low and
# the held count not zero. Bits 7 and 9 end the subtractor's carry chain, so they enter one gate before the
# room gate. The room gate becomes an AOI22: not (fill >= 991 or exactly full). The old room NAND2 now tests
# bits 5 and 8, so no cell is left without a load.
proc spare_gate {kind near inputs output} {
  set spare [nearest_free_spare $kind $near]
  foreach {pin net} $inputs {
    rewire [$spare findITerm $pin] $net
  }
  rewire [output_iterm $spare] $output
  lappend ::used_spares [$spare getName]
  puts "[$spare getName] ([format %.1f [distance_um $near $spare]] um from [$near getName]):\
    [join [lmap {pin net} $inputs {string cat $pin "=" [$net getName]}] {, }] -> [$output getName]"
  return $spare
}

set set_0_1_3 [odb::dbNet_create $block eco3_fill_0_1_3_set]
set set_5_8 [odb::dbNet_create $block eco3_fill_5_8_set]
set clear_2_4_6 [odb::dbNet_create $block eco3_fill_2_4_6_clear]
set held_and_clear_n [odb::dbNet_create $block eco3_held_and_clear_n]
set early_full [odb::dbNet_create $block eco3_early_full]
set clear_7_9 [odb::dbNet_create $block eco3_fill_7_9_clear]
set room_guarded [odb::dbNet_create $block eco3_room]

spare_gate nand3 $room_gate [list A [dict get $bit_nets 0] B [dict get $bit_nets 1] C [dict get $bit_nets 3]] $set_0_1_3
rewire [$room_gate findITerm A] [dict get $bit_nets 5]
rewire [$room_gate findITerm B] [dict get $bit_nets 8]
rewire [output_iterm $room_gate] $set_5_8
spare_gate nor3 $room_gate [list A [dict get $bit_nets 2] B [dict get $bit_nets 4] C [dict get $bit_nets 6]] $clear_2_4_6
spare_gate nand2 $room_gate [list A $clear_2_4_6 B $held_net] $held_and_clear_n
spare_gate nor3 $room_gate [list A $set_0_1_3 B $set_5_8 C $held_and_clear_n] $early_full
spare_gate nor2 $room_gate [list A [dict get $bit_nets 7] B [dict get $bit_nets 9]] $clear_7_9
set room_spare [spare_gate aoi22 $room_gate [list A1 $upper_net A2 [dict get $bit_nets 9] B1 $early_full B2 $clear_7_9] $room_guarded]
rewire [$next_gate findITerm A3] $room_guarded
if {[llength [$room_net getITerms]] != 0} {
  error "The old room net [$room_net getName] still has pins."
}
dict unset touched [$room_net getName]
odb::dbNet_destroy $room_net

set path_pins [list [$room_spare getName]/Y [$room_gate getName]/Y _57907_/A3]

# The same paths on release 1.4's layout: the room gate's output and the AO32's room input
set file [open $out_dir/release_pins.txt w]
puts $file "_57905_/Y\n_57907_/A3"
close $file
