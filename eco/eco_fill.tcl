# Fill after the ECO route. Stops while the router's last report holds a violation.
# Reads 6_eco_routed.odb and writes 6_1_fill.odb, which the stock final report and GDS take.
source $::env(MRE_FLOW_SCRIPTS)/route_retry.tcl
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set violations [route_violation_count $drc_report]
if {$violations > 0} { error "eco_fill.tcl: $violations violations remain after the cleanup rounds ($drc_report)" }

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_in.sdc
# Fillers that a new cell displaced were not put back; new ones fill those gaps under their own prefix.
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
