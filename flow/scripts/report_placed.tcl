# Worst paths, slack totals and threshold-voltage mix of the placed database at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SETUP AT SS
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -corner slow -digits 1
report_checks -path_delay max -corner slow -digits 1 -fields {fanout}

# CELL MIX BY THRESHOLD VOLTAGE
# Fill, decap and tap cells are left out of the count.
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
foreach flavour {R L SL} {
  puts [format "vt %-3s %6d cells %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
