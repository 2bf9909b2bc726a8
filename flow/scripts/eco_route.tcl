# POST-ROUTE ECO, REPAIR
# Repairs the routed database's remaining timing misses in place: spare flops join the clock,
# slew, setup and hold are repaired against sign-off's own parasitics, and the nets that changed
# lose their wires. Run by 'make eco' in the flow variant eco; it reads 6_eco_in.odb and ends
# after the incremental global route (6_eco_global.odb). The detailed route runs in a session of
# its own (eco/eco_detail_route.tcl), without the parasitics of both corners in memory: in one
# session the route peaked at 47.5 GB and swapped (eco-4).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MRE_FLOW_SCRIPTS)/clock_arrivals.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# CONSTRAINTS
# As after the clock tree: the tree is built, and scan_en stays free so that shift paths keep
# their hold repair; its setup to the flops is the shift mode's, judged at sign-off.
set ::clock_tree_built 1
source $::env(MRE_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# PARASITICS
# Sign-off's extraction, one SPEF a corner, when MRE_ECO_SPEF_DIR names its folder; else the
# flow's single-corner extraction.
if {[info exists ::env(MRE_ECO_SPEF_DIR)] && $::env(MRE_ECO_SPEF_DIR) ne ""} {
  foreach {corner signoff_corner} {slow SS fast FF} {
    set spef $::env(MRE_ECO_SPEF_DIR)/$signoff_corner.spef
    if {![file exists $spef]} { error "eco_route.tcl: no $spef" }
    log_cmd read_spef -corner $corner $spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
puts "eco_route.tcl: before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# SNAPSHOT
# Each instance's master and location before the edits: whatever differs afterwards, or is new,
# has its nets routed again.
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SPARE FLOP CLOCKS
# A spare flop with no clock joins the ungated clk leaf net whose driver lies nearest, so that an
# ECO can use it as a register without touching the tree.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[clock_root_of_buffer $inst] ne "clk"} continue
  set flop_loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} { incr flop_loads }
  }
  if {$flop_loads == 0} continue
  lappend leaf_drivers [list [$output getNet] {*}[$inst getLocation]]
}
set spare_clocks 0
set spare_clock_nets {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
  lassign [$inst getLocation] flop_x flop_y
  set nearest ""
  set nearest_distance 1e18
  foreach entry $leaf_drivers {
    lassign $entry net x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} { error "eco_route.tcl: no clk leaf net for [$inst getName]" }
  $clock_pin connect $nearest
  lappend spare_clock_nets $nearest
  incr spare_clocks
}
puts "eco_route.tcl: $spare_clocks spare flop clocks connected"

# SPARE CELL SUPPLIES
# global_connect skips dont_touch cells, so the spare gates' flag is lifted around it.
set kept_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_spares $inst
  }
}
global_connect
foreach inst $kept_spares { $inst setDoNotTouch 1 }

# REPAIR
# With sign-off's parasitics the flow reads sign-off's slack, so the margins cover only the
# nets that are routed again. The flow's 10 ps hold margin put 1,371 buffers on 15 failing
# endpoints (run eco-2) and spread the route over the whole die.
if {[info exists ::env(MRE_ECO_SPEF_DIR)] && $::env(MRE_ECO_SPEF_DIR) ne ""} {
  set ::env(SETUP_SLACK_MARGIN) 5
  set ::env(HOLD_SLACK_MARGIN) 4
}
# Unchanged cells are locked through legalisation, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before([$inst getName])]
      && [lindex $before([$inst getName]) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CHANGED NETS
# Every net on a new, resized or moved cell, and each leaf that gained a spare flop, loses its
# wires and is routed again.
set changed_nets [dict create]
foreach net $spare_clock_nets { dict set changed_nets [$net getName] $net }
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed_nets [$net getName] $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_route.tcl: $changed_cells cells new or changed, [dict size $changed_nets] nets to route again"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/6_eco_global.odb
