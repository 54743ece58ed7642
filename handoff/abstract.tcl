source [file dirname [info script]]/kit.tcl

read_kit_lefs
read_def $::env(DEF)

# Every layer the block draws on is blocked whole, apart from the pins.
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The LVS netlist keeps taps, fillers and decaps, and the supply connections of every cell.
write_verilog -include_pwr_gnd $::env(LVS_NETLIST)
