# Round 2's repaired database before its route (6_eco_global.odb of eco_r2), timed on one SS SPEF (SPEF=...):
# make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config_route.mk WORK_HOME=build/mre FLOW_VARIANT=eco_r2 run RUN_SCRIPT=runs/age-1/repair_view.tcl CORNERS=slow SPEF=...
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_global.odb 6_eco_in.sdc
set ::clock_tree_built 1
source $::env(MRE_SDC_FILE)
read_spef -corner slow $::env(SPEF)
report_worst_slack -max -digits 2
report_tns -digits 1
report_checks -to [get_pins {u_tu_dst.deliver_hpa[33]$_DFF_P_/D}] -corner slow -fields {cap slew} -digits 2
report_net -corner slow net31212 -digits 4
