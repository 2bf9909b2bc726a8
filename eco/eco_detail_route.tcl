# Detailed route, fill and the database after an edit in place: the post-route ECO stage of the
# base (flow/scripts/eco_route.tcl) or a revision's edit script (eco1.tcl, eco2.tcl).
# Reads 6_eco_global.odb and writes 6_1_fill.odb, which the stock final report and GDS take.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_global.odb 6_eco_in.sdc

# ROUTE
source $::env(MRE_FLOW_SCRIPTS)/route_retry.tcl
detailed_route_clean $::env(REPORTS_DIR)/6_eco_drc.rpt

# FILL
# Fillers that a new cell displaced were not put back; new ones fill those gaps under their own prefix.
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
