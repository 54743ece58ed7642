# REVISION FIELD
# The ID register's revision bits each come from a tie cell with a tie of the other value beside it,
# so a metal-only fix can rewrite the field. The flow's tie repair would replace these cells by new ones
# at their loads, so they and their nets are held from here on.
set revision_ties [get_cells -quiet {u_csr.g_revision*.u_tie}]
if {[llength $revision_ties] != 16} {
  error "Expected 16 revision tie cells, found [llength $revision_ties]."
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]
