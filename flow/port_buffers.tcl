# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic. The reset ports get theirs here,
# ahead of the flow's own port buffering and of placement's timing repair, and both the buffer and the net
# from the port are held from then on: release 1.4's first layout lost hresetn's buffer in timing-driven
# placement, which took the port buffer out and rebuffered part of its fanout (rebuffer4072), leaving two
# synchronizer reset pins on the port. The other ports are buffered by the flow and stay free, since hold
# repair inserts its buffers at them.
# hold_reset_port_buffers inserts and holds the buffers; report_port_buffers, which every later stage
# calls, stops the flow if a reset port's net holds anything but its held buffer, and lists any port whose
# net reaches a cell that is neither a buffer nor an inverter.
set ::reset_ports {core_rst_n rx_rst0_n rx_rst1_n hresetn}

proc hold_reset_port_buffers {} {
  set block [ord::get_db_block]
  foreach port $::reset_ports {
    set net [[$block findBTerm $port] getNet]
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
    set_dont_touch [get_nets [$net getName]]
    puts "$port: held port buffer [get_full_name $buffer]."
  }
}

proc report_port_buffers {stage} {
  set block [ord::get_db_block]
  set unbuffered {}
  set ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getInst] isDoNotTouch]]
    }
    if {[$bterm getName] in $::reset_ports} {
      if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0 1]] || ![lindex $cells 0 2]} {
        error "$stage: reset port [$bterm getName] drives [llength $cells] cells ([lrange $cells 0 3]), not its held buffer alone"
      }
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength $cells] == 0} {
      continue
    }
    foreach cell $cells {
      if {![regexp {^(BUF|HB|INV)} [lindex $cell 1]]} {
        lappend unbuffered "[$bterm getName] ([lindex $cell 0])"
        break
      }
    }
  }
  puts "$stage: $ports ports; the [llength $::reset_ports] reset ports each drive only their held buffer;\
    [llength $unbuffered] other ports reach a cell that is neither a buffer nor an inverter[expr {[llength $unbuffered] ? ": [lrange $unbuffered 0 9]" : ""}]."
}
