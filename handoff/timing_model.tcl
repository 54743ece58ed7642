source [file dirname [info script]]/kit.tcl
set corner $::env(CORNER)

read_kit_lefs
read_kit_liberty $corner
read_def $::env(DEF)
read_spef $::env(SPEF)

# The SDC has no set_driving_cell, so no driver of this block's own constraints is folded into the
# arcs. The top's drivers are timed there, against the pin capacitances of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name silistra_dll_$corner -cell_name silistra_dll $::env(LIBERTY)
