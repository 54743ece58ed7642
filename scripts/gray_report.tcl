if {![info exists ::env(DESIGN)] && ![info exists ::env(NETLIST)]} {
  puts "usage: DESIGN=F.def|F.odb \[SPEF=F\] \[SDC=F\] \[CORNER=SS|TT|FF\] openroad -exit scripts/gray_report.tcl, or NETLIST=F.v SPEF=F\
\[SDC=F\] \[CORNER=SS|TT|FF\] sta -exit scripts/gray_report.tcl"
  exit 2
}

set limit_ps 640.0
set spread_limit_ps 200.0
set gray_bits 5                                    ;# 16 entries and a wrap bit
# Gray counts beside the pointers, with their width: DROP_COUNT=1 for the layouts of release 1.1 on, whose
# lanes send their skip-word drops to core_clk as a 2-bit Gray count.
set count_buses [dict create]
if {[info exists ::env(DROP_COUNT)] && $::env(DROP_COUNT)} {
  dict set count_buses drop_gray_q 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/silistra_dll_func.sdc"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_names [dict create SS slow TT typical FF fast]
set platform $::env(FLOW_HOME)/platforms/asap7
set in_openroad [llength [info commands read_def]]

proc give_up {message} {
  puts "gray_report: FAIL: $message"
  exit 1
}

# The register's own bus and bit, from a flattened name such as u_lane_rx0.write_gray_q[3]$_DFFE_PP_
proc bus_and_bit {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name "" name
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}

# Source clock pin to data pin, without clock latency, in ps: the time at D less the time at the clock
# pin, read from the path report. Both edges at D are tried and the later taken.
proc datapath_ps {from_pin to_pin} {
  set from_name [string map {\\ ""} [get_full_name $from_pin]]
  set to_name [string map {\\ ""} [get_full_name $to_pin]]
  set worst ""
  foreach edge {-rise_to -fall_to} {
    sta::redirect_string_begin
    report_checks -from $from_pin $edge $to_pin -path_delay max -unconstrained -format full_clock_expanded -digits 3
    set report [sta::redirect_string_end]
    set clock_time ""
    set data_time ""
    foreach line [split $report \n] {
      if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin]} {
        continue
      }
      set pin [string map {\\ ""} $pin]
      if {$pin eq $from_name} {
        set clock_time $time
      } elseif {$pin eq $to_name} {
        set data_time $time
      }
    }
    if {$clock_time eq "" || $data_time eq ""} {
      continue
    }
    set delay [expr {$data_time - $clock_time}]
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
    }
  }
  if {$worst eq ""} {
    give_up "no timing path read from $from_name to $to_name"
  }
  return $worst
}

proc pin_of {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name==$name"]
}

# LIBRARIES
if {![dict exists $corner_names $corner]} {
  give_up "CORNER is $corner; SS, TT or FF expected"
}
if {[llength [info commands suppress_message]]} {
  suppress_message STA 1212
  suppress_message STA 1140
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has one view, used at every corner.
read_liberty $lib_dir/fakeram_256x64.lib

# DESIGN
if {$in_openroad} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
}
if {[info exists ::env(DESIGN)]} {
  if {!$in_openroad} {
    give_up "DESIGN needs openroad; in sta give NETLIST and SPEF"
  }
  if {[file extension $::env(DESIGN)] eq ".odb"} {
    read_db $::env(DESIGN)
  } else {
    read_def $::env(DESIGN)
  }
} else {
  read_verilog $::env(NETLIST)
  link_design silistra_dll
}
read_sdc $sdc
set_cmd_units -time ps

# PARASITICS
# A placed design without SPEF gets wires estimated from placement; a netlist alone has no wires to time.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "read from $::env(SPEF)"
} elseif {[info exists ::env(DESIGN)]} {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    give_up "$unplaced instances of $::env(DESIGN) are not placed, and no SPEF was given"
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  give_up "NETLIST needs SPEF"
}

# CLOCKS
# Clocks are propagated once a tree is built. Before that a clock port drives its sinks directly, and
# the ideal clock then gives the register a sharp edge.
set tree_built 1
foreach port {core_clk rx_clk0 rx_clk1 hclk} {
  set sinks [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction==input"]
  if {[llength $sinks] > 64} {
    set tree_built 0
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocking "propagated"
} else {
  set clocking "ideal (no clock tree yet)"
}

# REGISTERS BY CLOCK
set domain [dict create]
foreach clock {core_clk rx_clk0 rx_clk1 hclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}
if {[dict size $domain] == 0} {
  give_up "no registers found on the four clocks"
}

# CROSSINGS INTO EACH UNIT
# A register whose data pin sees registers of another clock captures a crossing. Where only buffers
# and inverters lie between, it is a synchronizer's first stage; otherwise the data is qualified.
proc captures {prefixes} {
  global domain
  set found {}
  dict for {name clock} $domain {
    set plain [string map {\\ ""} $name]
    set inside 0
    foreach prefix $prefixes {
      if {[string first "$prefix." $plain] == 0 || [string first "$prefix/" $plain] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set cell [get_cells $name]
    set data_pin [pin_of $cell D]
    if {[llength $data_pin] != 1} {
      continue
    }
    set sources {}
    set foreign 0
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      if {![get_property $start is_register_clock]} {
        continue
      }
      set source [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
        lappend sources [list $source [dict get $domain $source]]
        incr foreign
      }
    }
    if {$foreign == 0} {
      continue
    }
    set direct 1
    foreach between [get_fanin -to $data_pin -only_cells -flat] {
      set between_name [get_full_name $between]
      if {$between_name eq $name || [dict exists $domain $between_name]} {
        continue
      }
      if {[llength [get_pins -of_objects $between -filter "direction==input"]] != 1} {
        set direct 0
      }
    }
    if {$direct && [llength $sources] != 1} {
      set direct 0
    }
    lappend found [list $name $clock $direct $sources]
  }
  return $found
}

proc worst_into {captures} {
  set worst ""
  foreach capture $captures {
    lassign $capture name clock direct sources
    set data_pin [pin_of [get_cells $name] D]
    foreach source $sources {
      set delay [datapath_ps [pin_of [get_cells [lindex $source 0]] CLK] $data_pin]
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay [lindex $source 0] $name]
      }
    }
  }
  return $worst
}

# GRAY POINTER BUSES
puts "Gray pointer buses at the [dict get $corner_names $corner] corner ($corner), clocks $clocking, wires $wires."
puts "Datapath: source clock pin to first synchronizer stage D, no clock latency, OCV derates of the SDC."
puts ""
puts [format "%-26s %-21s %4s %10s  %s" bus crossing bit "delay ps" "first stage"]
set failures {}
set information {}
foreach lane {0 1} {
  set unit u_lane_rx$lane
  set buses [dict create]
  set flags {}
  set qualified {}
  foreach capture [captures $unit] {
    lassign $capture name clock direct sources
    if {!$direct} {
      lappend qualified $capture
      continue
    }
    lassign [lindex $sources 0] source source_clock
    lassign [bus_and_bit $source] bus bit
    dict lappend buses $bus [list $bit $source $name "$source_clock -> $clock"]
  }

  set directions {}
  set counts_found {}
  dict for {bus bits} $buses {
    set count_name [lindex [split $bus .] end]
    if {[dict exists $count_buses $count_name]} {
      set expected [dict get $count_buses $count_name]
      lappend counts_found "$count_name [lindex $bits 0 3]"
    } elseif {[llength $bits] < 2} {
      lappend flags {*}$bits
      continue
    } else {
      set expected $gray_bits
      lappend directions [lindex $bits 0 3]
    }
    if {[llength $bits] != $expected} {
      lappend failures "$bus: [llength $bits] bits reach synchronizers, $expected expected"
    }
    set delays {}
    foreach entry [lsort -integer -index 0 $bits] {
      lassign $entry bit source first crossing
      set delay [datapath_ps [pin_of [get_cells $source] CLK] [pin_of [get_cells $first] D]]
      lappend delays $delay
      puts [format "%-26s %-21s %4d %10.1f  %s" $bus $crossing $bit $delay [string map {\\ ""} $first]]
    }
    set worst [tcl::mathfunc::max {*}$delays]
    set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
    set verdict pass
    if {$worst > $limit_ps} {
      lappend failures [format "%s: worst datapath %.1f ps over %.0f ps" $bus $worst $limit_ps]
      set verdict FAIL
    }
    if {$spread > $spread_limit_ps} {
      lappend failures [format "%s: spread %.1f ps over %.0f ps" $bus $spread $spread_limit_ps]
      set verdict FAIL
    }
    puts [format "%-26s worst %.1f ps (limit %.0f), spread %.1f ps (limit %.0f): %s" $bus $worst $limit_ps \
      $spread $spread_limit_ps $verdict]
    puts ""
  }
  if {[lsort $directions] ne [lsort [list "rx_clk$lane -> core_clk" "core_clk -> rx_clk$lane"]]} {
    lappend failures "$unit: Gray pointer buses found for [join $directions {, }], one each way expected"
  }
  foreach count_name [dict keys $count_buses] {
    if {"$count_name rx_clk$lane -> core_clk" ni $counts_found} {
      lappend failures "$unit: no Gray count $count_name from rx_clk$lane to core_clk found"
    }
  }

  # Lane in-reset flag and buffer words, for information
  foreach entry $flags {
    lassign $entry bit source first crossing
    set delay [datapath_ps [pin_of [get_cells $source] CLK] [pin_of [get_cells $first] D]]
    lappend information [list "$unit in-reset flag" $crossing $delay "[string map {\\ ""} $source] -> [string map {\\ ""} $first]"]
  }
  if {[llength $flags] == 0} {
    lappend failures "$unit: no in-reset flag synchronizer found"
  }
  set worst [worst_into $qualified]
  if {$worst eq ""} {
    lappend failures "$unit: no qualified crossing from the buffer words found"
  } else {
    lassign $worst delay source capture
    lappend information [list "$unit buffer words" "[dict get $domain $source] -> [dict get $domain $capture]" $delay \
      "[string map {\\ ""} $source] -> [string map {\\ ""} $capture]"]
  }
}

# REGISTER HANDSHAKE, HELD DATA
set held [dict create]
foreach capture [captures {u_ahb_slave u_csr}] {
  lassign $capture name clock direct sources
  if {!$direct} {
    dict lappend held "[lindex $sources 0 1] -> $clock" $capture
  }
}
if {[dict size $held] == 0} {
  lappend failures "register handshake: no held data crossing found"
}
dict for {crossing group} $held {
  lassign [worst_into $group] delay source capture
  lappend information [list "handshake held data" $crossing $delay "[string map {\\ ""} $source] -> [string map {\\ ""} $capture]"]
}

# For information only: no spread applies, and these paths are not judged here.
puts "Other bounded crossings, for information (limit $limit_ps ps, not judged here):"
puts [format "%-26s %-21s %10s  %s" crossing clocks "delay ps" "worst path"]
foreach row $information {
  lassign $row what crossing delay path
  puts [format "%-26s %-21s %10.1f  %s" $what $crossing $delay $path]
}
puts ""

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "gray_report: FAIL: $failure"
  }
  exit 1
}
puts "gray_report: PASS: every Gray pointer bus within $limit_ps ps and a spread of $spread_limit_ps ps"
exit 0
