source [file join [file dirname [info script]] region_groups.tcl]

# REPAIR ON GLOBAL ROUTES
# The flow's own repair at this stage legalizes the new buffers before they can join their lane end's
# group, so it is skipped and done here instead.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
join_region_groups

# The whole design is routed again rather than only the nets that changed.
detailed_placement
check_placement -verbose
global_route -verbose -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
source [file join [file dirname [info script]] port_buffers.tcl]
report_port_buffers "After the repairs on global routes"
