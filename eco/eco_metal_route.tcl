# Detailed route of a metal-only revision, one step a session: MRE_METAL_STEP is route (reads
# 6_eco_global.odb), cleanup (one cleanup round on 6_eco_routed.odb) or close (writes 6_1_fill.odb).
# The steps are those of the other revisions' ECO route, but no cell may move: a pin that the
# router finds no access to (DRT-1231) stops the route, where the other revisions move its cell.
source $::env(MRE_FLOW_SCRIPTS)/route_retry.tcl
proc route_retry_shift {block inst} {
  error "eco_metal_route.tcl: DRT-1231 on [$inst getName]; a metal-only change moves no cell"
}
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
source $::env(SCRIPTS_DIR)/load.tcl

switch $::env(MRE_METAL_STEP) {
  route {
    load_design 6_eco_global.odb 6_eco_in.sdc
    detailed_route_with_retry $drc_report
    orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
  }
  cleanup {
    if {[route_violation_count $drc_report] == 0} {
      puts "eco_metal_route.tcl: no violation in $drc_report"
      exit 0
    }
    load_design 6_eco_routed.odb 6_eco_in.sdc
    detailed_route_cleanup_round $drc_report
    orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
  }
  close {
    # The fill of the start database stays as it is; no filler is placed.
    set violations [route_violation_count $drc_report]
    if {$violations > 0} { error "eco_metal_route.tcl: $violations violations remain after the cleanup rounds ($drc_report)" }
    load_design 6_eco_routed.odb 6_eco_in.sdc
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
  default { error "eco_metal_route.tcl: unknown step $::env(MRE_METAL_STEP)" }
}
