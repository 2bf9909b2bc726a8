# One cleanup round of the ECO route, in a session of its own (route_retry.tcl says why).
# Reads 6_eco_routed.odb and the router's report of it, and writes both again. A report that
# holds no violation ends the session before the database is read.
source $::env(MRE_FLOW_SCRIPTS)/route_retry.tcl
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
if {[route_violation_count $drc_report] == 0} {
  puts "eco_cleanup_route.tcl: no violation in $drc_report"
  exit 0
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_in.sdc
detailed_route_cleanup_round $drc_report
orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
