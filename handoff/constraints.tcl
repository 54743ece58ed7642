source [file dirname [info script]]/kit.tcl

read_kit_lefs
read_kit_liberty $::env(CORNER)
read_def $::env(DEF)
read_spef $::env(SPEF)

# The SDC's helper sets each port budget against the clock pin of the register nearest the mean clock
# arrival at this corner, as sign-off reads it. write_sdc keeps that pin as the reference pin, so the
# written file needs no helper.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT)
