# gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..
lassign $argv out_dir sdc threads
set rtl_files [lrange $argv 3 end]
set top silistra_dll
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES, SLOW CORNER
# RVT first: all three Vt flavours mix freely, and the macro comes last because the first file sets the units.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib
read_liberty $libs

# The equivalence check reads the same libraries.
set listing [open $out_dir/libs.txt w]
puts $listing [join $libs \n]
close $listing

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# CELL CHOICE
# The platform's bars, plus every flop that the scan swap can't replace by SDFHx1: DFFHQx4 (Q only, no
# scan twin), the falling-edge flops and the latches. Scan flops come later, by the swap. ICG stays free
# because the clock_gate wrapper instantiates ICGx1.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7*
  DHL*_ASAP7* DLL*_ASAP7*
}

# REGISTERS
# Every register of the RTL keeps its name, value and polarity, so the RTL comparison at sign-off and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN AND CONSTRAINTS
# RTL_DEFINES holds the design file's macros as NAME=VALUE words.
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend define_options -define $define
  }
}
read_rtl -top $top {*}$define_options $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/paths.txt

# Cell count by kind and threshold voltage
set counts [dict create total 0 flops 0 async_flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  switch -glob -- $master {
    DFFASR* {
      dict incr counts flops
      dict incr counts async_flops
    }
    DFF* { dict incr counts flops }
    BUF* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    ICG* { dict incr counts clock_gates }
    fakeram* { dict incr counts macros }
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set summary [open $out_dir/cell_counts.txt w]
dict for {kind count} $counts {
  puts $summary [format "%-12s %8d" $kind $count]
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts total]}]
puts $summary [format "%-12s %8.1f%%" slvt_share $slvt_share]
if {$slvt_share > 25.0} {
  flow_warning "SLVT cells are [format %.1f $slvt_share]% of all cells, over the leakage budget of 25%"
}

# Worst setup slack of each capturing clock, with ideal clocks and unbuffered nets. The estimate of the
# layout is the note FLOW-040 in the log.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  puts $summary [format "%-12s %8.1f ps" slack_$name $worst]
}
close $summary
