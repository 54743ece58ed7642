# PORTS COMPARED
# Each with the clock of its budget
set compared_ports {
  tl_tx_valid core_clk
  tl_tx_data[0] core_clk
  rx0_data[0] rx_clk0
  haddr[2] hclk
  tl_rx_valid core_clk
  tl_rx_data[0] core_clk
  tx0_data[0] core_clk
  hrdata[0] hclk
}

# At an output, the latest and earliest arrival. At an input, the latest arrival that still meets setup
# and the earliest that still meets hold. Both in ps from the clock's edge at its source, so they do not
# depend on the port delays of the session.
proc port_times {name} {
  set port [get_ports $name]
  set times {}
  foreach side {max min} {
    if {[get_property $port direction] eq "input"} {
      set path [lindex [find_timing_paths -from $port -path_delay $side] 0]
      if {$path eq ""} {
        error "no $side path from $name"
      }
      set arrival [get_property [lindex [get_property $path points] 0] arrival]
      set slack [get_property $path slack]
      lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$path eq ""} {
        error "no $side path to $name"
      }
      lappend times [get_property [lindex [get_property $path points] end] arrival]
    }
  }
  return $times
}
