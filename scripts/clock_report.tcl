if {![info exists ::env(DESIGN)]} {
  puts "usage: DESIGN=F.def \[SPEF=F | WIRES=estimate\] \[MODES=func,scan\] \[CORNERS=slow,typical,fast\]\
\[SKEW_LIMIT_PS=80\] \[INSERTION_LIMIT_PS=350\] \[LANE_LIMIT_PS=280\] openroad -exit scripts/clock_report.tcl"
  exit 2
}

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set platform $::env(FLOW_HOME)/platforms/asap7
set clocks {core_clk rx_clk0 rx_clk1 hclk}
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set lane_limit [expr {[info exists ::env(LANE_LIMIT_PS)] ? $::env(LANE_LIMIT_PS) : 280.0}]
set modes [split [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func,scan"}] ,]
set corners [split [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow,typical,fast"}] ,]
set sdc_of [dict create func $root/constraints/silistra_dll_func.sdc scan $root/constraints/silistra_dll_scan.sdc]
set library_of [dict create slow SS typical TT fast FF]

proc give_up {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

proc read_layout {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  if {[catch {read_def $::env(DESIGN)} message]} {
    give_up "$::env(DESIGN) can't be read: $message"
  }
}

# ONE MODE AND CORNER
# A session for each mode and corner, as sign-off times them, reports one line for each clock.
if {[info exists ::env(CLOCK_REPORT_MODE)]} {
  set mode $::env(CLOCK_REPORT_MODE)
  set corner $::env(CLOCK_REPORT_CORNER)
  set flavour [dict get $library_of $corner]
  if {[llength [info commands suppress_message]]} {
    suppress_message STA 1212
    suppress_message STA 1140
  }
  set lib_dir $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach name [list INVBUF_${vt}_${flavour}_nldm_220122.lib.gz SIMPLE_${vt}_${flavour}_nldm_211120.lib.gz \
        AO_${vt}_${flavour}_nldm_211120.lib.gz OA_${vt}_${flavour}_nldm_211120.lib.gz SEQ_${vt}_${flavour}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  # The SRAM has one view, used at every corner.
  read_liberty $lib_dir/fakeram_256x64.lib
  read_layout
  read_sdc [dict get $sdc_of $mode]
  set_cmd_units -time ps

  # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so scan_en is
  # left free here. The tree and its delays do not depend on it.
  if {$mode eq "scan"} {
    unset_case_analysis [get_ports scan_en]
  }

  if {[info exists ::env(SPEF)]} {
    if {[catch {read_spef $::env(SPEF)} message]} {
      give_up "$::env(SPEF) can't be read: $message"
    }
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  foreach clock $clocks {
    # A built tree drives no more than a leaf's share of sinks from any one net, and no register from the
    # port itself. The tree builder may hang several buffers of the tree's first level on the port.
    set port_loads [get_pins -quiet -of_objects [get_nets -quiet $clock] -filter "direction==input && is_register_clock==1"]
    set registers [all_registers -clock [get_clocks $clock] -clock_pins]
    if {[llength $registers] == 0} {
      give_up "$clock reaches no register in $mode mode"
    }
    set widest 0
    foreach pin $registers {
      set net [get_nets -of_objects $pin]
      set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
      set widest [expr {max($widest, $loads)}]
    }
    if {$widest > 64 || ([llength $port_loads] > 0 && [llength $registers] > 64)} {
      give_up "$clock has no clock tree: a net drives $widest clock pins and the port [llength $port_loads] registers"
    }

    # Latencies of the rising edge at every sink, SRAM clock pins included
    set late {}
    set early {}
    set latest ""
    foreach pin $registers {
      set max [get_property $pin arrival_max_rise]
      set min [get_property $pin arrival_min_rise]
      if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
        give_up "$clock has no arrival at [get_full_name $pin] in $mode mode at the $corner corner"
      }
      lappend late $max
      lappend early $min
      if {$latest eq "" || $max > [lindex $latest 0]} {
        set latest [list $max [get_full_name $pin]]
      }
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    set skew [expr {max([lindex $late end] - [lindex $late 0], [lindex $early end] - [lindex $early 0])}]

    # Lane ends: the registers behind the tx outputs on core_clk, the rx input registers on each rx clock
    set lane_pins {}
    if {$clock eq "core_clk"} {
      foreach start [get_fanin -to [get_ports {tx0_* tx1_*}] -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          lappend lane_pins $start
        }
      }
    } elseif {[regexp {rx_clk([01])} $clock -> lane]} {
      foreach data [get_fanout -from [get_ports "rx${lane}_data* rx${lane}_ctrl*"] -endpoints_only -flat] {
        lappend lane_pins {*}[get_pins -of_objects [get_cells -of_objects $data] -filter "is_register_clock==1"]
      }
    }
    set lane_late {}
    foreach pin $lane_pins {
      lappend lane_late [get_property $pin arrival_max_rise]
    }
    set lane_max [expr {[llength $lane_late] ? [format %.1f [tcl::mathfunc::max {*}$lane_late]] : "-"}]
    puts [format "RESULT %s %s %s %d %.1f %.1f %.1f %d %s %s" $mode $corner $clock [llength $registers] \
      [lindex $early 0] [lindex $late end] $skew [llength $lane_late] $lane_max [lindex $latest 1]]
  }
  exit 0
}

# PARASITICS
# A routed layout is extracted once with the kit's rules, and every session reads the result. Before
# routing, WIRES=estimate has each session estimate the wires from the placement.
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report.[pid]]
file mkdir $work
if {![info exists ::env(SPEF)] && !([info exists ::env(WIRES)] && $::env(WIRES) eq "estimate")} {
  read_layout
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
      if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
    }
  }
  if {[llength $unrouted] > 0} {
    give_up "[llength $unrouted] nets of $::env(DESIGN) have no wires, such as [lindex $unrouted 0]; give WIRES=estimate before routing"
  }
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    give_up "extraction failed: $message"
  }
  write_spef $work/extracted.spef
  set ::env(SPEF) $work/extracted.spef
  set wires "extracted from the routed layout"
} elseif {[info exists ::env(SPEF)]} {
  set wires "read from $::env(SPEF)"
} else {
  set wires "estimated from the placement"
}

# SESSIONS
# JOBS sessions run at a time, each with two threads.
set jobs [expr {[info exists ::env(JOBS)] ? $::env(JOBS) : 3}]
set pending {}
foreach mode $modes {
  if {![dict exists $sdc_of $mode]} {
    give_up "unknown mode $mode"
  }
  foreach corner $corners {
    if {![dict exists $library_of $corner]} {
      give_up "unknown corner $corner"
    }
    lappend pending [list $mode $corner]
  }
}
set results {}
while {[llength $pending] > 0} {
  set running {}
  foreach session [lrange $pending 0 [expr {$jobs - 1}]] {
    lassign $session mode corner
    set ::env(CLOCK_REPORT_MODE) $mode
    set ::env(CLOCK_REPORT_CORNER) $corner
    lappend running [list $mode $corner [open "|openroad -exit -no_init -threads 2 $script 2>@1" r]]
  }
  set pending [lrange $pending $jobs end]
  foreach session $running {
    lassign $session mode corner channel
    set output [read $channel]
    if {[catch {close $channel}]} {
      puts $output
      give_up "the session for $mode mode at the $corner corner failed"
    }
    set lines [regexp -all -inline -line {^RESULT .*$} $output]
    if {[llength $lines] != [llength $clocks]} {
      puts $output
      give_up "the session for $mode mode at the $corner corner reported [llength $lines] of [llength $clocks] clocks"
    }
    lappend results {*}$lines
  }
}
file delete -force $work

# REPORT
puts "Clock insertion and skew of $::env(DESIGN), wires $wires, in ps."
puts "Limits: skew $skew_limit and insertion $insertion_limit over every sink, SRAM clock pins included;\
lane-end registers $lane_limit."
puts ""
puts [format "%-5s %-8s %-9s %6s %9s %9s %7s %5s %9s  %s" mode corner clock sinks "ins. min" "ins. max" skew lane "lane max" verdict]
set misses 0
foreach line $results {
  lassign $line - mode corner clock sinks min max skew lane_count lane_max latest
  set verdict {}
  if {$skew > $skew_limit} {
    lappend verdict "skew over $skew_limit"
  }
  if {$max > $insertion_limit} {
    lappend verdict "insertion over $insertion_limit"
  }
  if {$lane_max ne "-" && $lane_max > $lane_limit} {
    lappend verdict "lane end over $lane_limit"
  }
  if {[llength $verdict] > 0} {
    incr misses
  }
  puts [format "%-5s %-8s %-9s %6d %9.1f %9.1f %7.1f %5s %9s  %s" $mode $corner $clock $sinks $min $max $skew \
    $lane_count $lane_max [expr {[llength $verdict] ? "FAIL: [join $verdict {, }]" : "pass"}]]
}
puts ""
if {$misses > 0} {
  puts "clock_report: FAIL: $misses of [llength $results] clock rows miss a limit"
  exit 1
}
puts "clock_report: PASS"
