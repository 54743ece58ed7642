# ECO 3 on release 1.4's routed layout, sourced by flow/metal_eco.tcl through METAL_CHANGES. The transmit
# intake takes no new TLP while the replay buffer is exactly full: its fill reads 0 and a TLP is held.
set revision 0x1401

set_revision $revision

# INTAKE LOGIC OF RELEASE 1.4
# The intake register's next state is an AO32, A1.A2.A3 + B1.B2. A3 is the room test (fill <= 990), which
# ends the carry chain of the subtractor that computes the fill, and A2 is the AND5 of the early terms
# (no replay, no tag pending, index not full), which only the first product reads. The guard joins A2, so
# the room test keeps its gates and loads. The names below are release 1.4's, and each is checked by
# query, so that the change stops on any other netlist.
set register [db_inst -filter is_sequential==1 {u_tx_dll.in_ready_q*}]
set next_gate [[net_driver [[$register findITerm D] getNet]] getInst]
if {[$next_gate getName] != "_57907_" || ![string match AO32* [[$next_gate getMaster] getName]]} {
  error "The intake register's D is driven by [$next_gate getName], not the AO32 _57907_."
}
set early_net [[$next_gate findITerm A2] getNet]
set early_gate [[net_driver $early_net] getInst]
if {[$early_gate getName] != "_57885_" || ![string match AND5* [[$early_gate getMaster] getName]]} {
  error "The AO32's A2 is not driven by the AND5 _57885_."
}
if {[llength [$early_net getITerms]] != 2} {
  error "The early net [$early_net getName] has loads beyond the AO32."
}
set room_gate [[net_driver [[$next_gate findITerm A3] getNet]] getInst]
if {[$room_gate getName] != "_57905_"} {
  error "The AO32's A3 is not driven by the room NAND2 _57905_."
}

proc register_named {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] == $name} {
      return $inst
    }
  }
  error "Register $name is missing."
}

# Fill bits 0 to 5: sum outputs of the subtractor, with polarity 1 where the net is the bit and 0 where it
# is the bit's complement. Each net must depend on both pointers' bits up to its own and on no other
# register.
set fill_bits {
  0 _37596_ 0
  1 _37578_ 0
  2 _37580_ 1
  3 _37582_ 0
  4 _37584_ 1
  5 _37586_ 0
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

# Pointer bits 6 to 9: the inverted outputs of both pointers' registers
set pointer_nets [dict create]
foreach bit {6 7 8 9} {
  foreach pointer {write_addr oldest_start} {
    set pointer_register [register_named "u_tx_dll.${pointer}_q\[$bit\]\$_DFFE_PP_"]
    set net [[$pointer_register findITerm QN] getNet]
    if {$net == "NULL"} {
      error "[$pointer_register getName] drives no net from QN."
    }
    dict set pointer_nets $pointer $bit $net
  }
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
# With fill bits 0 to 5 clear no borrow reaches bit 6, so the fill is 0 exactly when bits 0 to 5 are clear
# and both pointers agree in bits 6 to 9. Those four bits are compared at the registers, since the
# subtractor's last sum outputs come late and drive weakly. The latest inputs, sum bit 5, the low sums'
# test and the held count's test, meet in the last gate before the AO22, whose B inputs stay on its
# group's tie, so that it is the AND of the early terms and the guard. The last gate is the spare nearest
# the AO32, and each gate before it is taken nearest the gate that it feeds, which keeps the chain in one
# group where the mix allows. The NAND3 of sum bits 0, 1 and 3 is taken nearest the AO32 instead, since
# the sums beside it drive weakly and can't take a long wire.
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

set differ [dict create]
foreach bit {6 7 8 9} {
  dict set differ $bit [odb::dbNet_create $block eco3_pointer_${bit}_differs]
}
set same_6_7 [odb::dbNet_create $block eco3_pointers_6_7_same]
set same_8_9 [odb::dbNet_create $block eco3_pointers_8_9_same]
set pointers_differ [odb::dbNet_create $block eco3_pointers_6_to_9_differ]
set held_and_same [odb::dbNet_create $block eco3_held_and_pointers_same]
set set_0_1_3 [odb::dbNet_create $block eco3_fill_0_1_3_set]
set clear_0_to_4 [odb::dbNet_create $block eco3_fill_0_to_4_clear]
set not_full [odb::dbNet_create $block eco3_not_exactly_full]
set early_guarded [odb::dbNet_create $block eco3_early_terms]

set guard_spare [spare_gate nand3 $next_gate [list A [dict get $bit_nets 5] B $clear_0_to_4 C $held_and_same] $not_full]
set and_spare [spare_gate ao22 $guard_spare [list A1 $early_net A2 $not_full] $early_guarded]
rewire [$next_gate findITerm A2] $early_guarded
set low_spare [spare_gate nor3 $guard_spare [list A [dict get $bit_nets 4] B [dict get $bit_nets 2] C $set_0_1_3] $clear_0_to_4]
spare_gate nand3 $next_gate [list A [dict get $bit_nets 0] B [dict get $bit_nets 1] C [dict get $bit_nets 3]] $set_0_1_3
set held_spare [spare_gate nor2 $guard_spare [list A $held_zero_net B $pointers_differ] $held_and_same]
set pointer_spare [spare_gate nand2 $held_spare [list A $same_6_7 B $same_8_9] $pointers_differ]
spare_gate nor2 $pointer_spare [list A [dict get $differ 6] B [dict get $differ 7]] $same_6_7
spare_gate nor2 $pointer_spare [list A [dict get $differ 8] B [dict get $differ 9]] $same_8_9
foreach bit {6 7 8 9} {
  spare_gate xor2 $next_gate [list A [dict get $pointer_nets write_addr $bit] B [dict get $pointer_nets oldest_start $bit]] \
    [dict get $differ $bit]
}

set path_pins [list [$guard_spare getName]/Y [$and_spare getName]/Y _57907_/A2 _57907_/A3]

# The same paths on release 1.4's layout: the AO32's early and room inputs
set file [open $out_dir/release_pins.txt w]
puts $file "_57885_/Y\n_57907_/A2\n_57907_/A3"
close $file
