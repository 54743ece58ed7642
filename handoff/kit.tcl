set platform $::env(FLOW_HOME)/platforms/asap7

proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
}

# SS, TT or FF
# Where SEQ_LIBERTY_DIR is set, the sequential cells are read from the copies there, whose clock gates pass
# the clock with scan_en held at 1 (the Makefile's section HAND-OFF VIEWS).
proc read_kit_liberty {corner} {
  global platform
  if {[llength [info commands suppress_message]]} {
    suppress_message STA 1212
    suppress_message STA 1140
  }
  set lib_dir $platform/lib/NLDM
  set seq_dir $lib_dir
  if {[info exists ::env(SEQ_LIBERTY_DIR)] && $::env(SEQ_LIBERTY_DIR) ne ""} {
    set seq_dir $::env(SEQ_LIBERTY_DIR)
  }
  foreach vt {RVT LVT SLVT} {
    foreach name [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAM has one view, used at every corner.
  read_liberty $lib_dir/fakeram_256x64.lib
}

proc give_up {message} {
  puts "[file tail [info script]]: FAIL: $message"
  exit 1
}

# A read that warns is taken as failed, because OpenSTA drops an SDC line or a parasitic network whose
# pin or net it can't find with a warning only.
proc read_cleanly {file script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} error]
  set messages [utl::teeStringEnd]
  if {$failed} {
    give_up "$file: $error"
  }
  if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages warning]} {
    give_up "$file: $warning"
  }
}
