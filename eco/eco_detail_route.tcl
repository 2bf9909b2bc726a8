# First detailed route after an edit in place: the post-route ECO stage of the base
# (flow/scripts/eco_route.tcl) or a revision's edit script (eco1.tcl, eco2.tcl).
# Reads 6_eco_guarded.odb, the edited database after the pin guard (eco_pin_guard.py), and writes
# 6_eco_routed.odb with the router's report 6_eco_drc.rpt; eco_cleanup_route.tcl and eco_fill.tcl
# go on from there, each in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_guarded.odb 6_eco_in.sdc

source $::env(MRE_FLOW_SCRIPTS)/route_retry.tcl
detailed_route_with_retry $::env(REPORTS_DIR)/6_eco_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
