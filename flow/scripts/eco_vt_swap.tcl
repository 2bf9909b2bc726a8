# POST-ROUTE ECO, ROUND 3: THRESHOLD-VOLTAGE SWAPS
# Repairs the setup misses that remain on sign-off's parasitics of round 2's final database by
# giving cells on the failing paths a faster threshold-voltage flavour of the same cell (RVT to
# LVT, LVT to SLVT). The flavours of an ASAP7 cell share outline and pins and differ only in
# their implant layers, so no cell moves, every wire stays as routed, and sign-off's parasitics
# remain those of the result. The repair reads the slack that sign-off will read.
# Rounds 1 and 2 repair with repair_timing, which times each net that it changes with no wire
# (EST-0027: wire load models, which the platform does not give), and route those nets again:
# in age-1 round 2's repair read +5.0 ps, its database read -2.95 ps on the same parasitics
# before the route and -10.98 ps after it.
# Run by 'make eco' in the flow variant eco_r3: reads 6_eco_in.odb (round 2's final database)
# and writes 6_1_fill.odb, from which the stock steps write the final report and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set block [ord::get_db_block]

# CONSTRAINTS, as in eco_route.tcl: the tree is built and scan_en stays free.
set ::clock_tree_built 1
source $::env(MRE_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# PARASITICS: sign-off's extraction, one SPEF a corner.
foreach {corner signoff_corner} {slow SS fast FF} {
  set spef $::env(MRE_ECO_SPEF_DIR)/$signoff_corner.spef
  if {![file exists $spef]} { error "eco_vt_swap.tcl: no $spef" }
  log_cmd read_spef -corner $corner $spef
}
puts "eco_vt_swap.tcl: before the swaps"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1

# Setup margin in ps. The flow's timer read sign-off's slack to 0.01 ps on round 1's final
# database (-14.29 against -14.3 ps), so the margin covers only rounding.
set setup_margin 1.0
set max_rounds 60
set dont_use_patterns $::env(DONT_USE_CELLS)

# The next faster flavour of a master, or "" when there is none or it may not be used. A flop's
# flavour is exempt from the flow's dont-use list, which bars scan flops only so that synthesis
# and repair add none: the swap keeps the scan flop that is there.
proc faster_flavour {master_name} {
  global dont_use_patterns
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem vt]} { return "" }
  set faster $stem[dict get {R L L SL} $vt]
  set master [[ord::get_db] findMaster $faster]
  if {$master eq "NULL"} { return "" }
  if {![$master isSequential]} {
    foreach pattern $dont_use_patterns {
      if {[string match $pattern $faster]} { return "" }
    }
  }
  return $faster
}

# The path's launching flop, else its capturing flop, when it has a faster flavour: for a path
# whose every gate is already of the fastest flavour. Clock gates and spare flops are left alone.
proc swappable_flop {path_end} {
  foreach end {startpoint endpoint} {
    set pin [get_property $path_end $end]
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isSequential] && ![$db_inst isDoNotTouch] && ![string match ICG* [$master getName]]
        && [faster_flavour [$master getName]] ne ""} {
      return $inst
    }
  }
  return ""
}

# The instance whose cell delay is largest on a path among those that have a faster flavour:
# combinational cells of the data path only, so that flops and the clock tree keep their cells.
proc slowest_swappable {path_end} {
  set best ""
  set best_delay -1
  set previous_arrival ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      if {![$master isSequential] && ![$db_inst isDoNotTouch] && [faster_flavour [$master getName]] ne ""} {
        set delay [expr {$arrival - $previous_arrival}]
        if {$delay > $best_delay} {
          set best_delay $delay
          set best $inst
        }
      }
    }
    set previous_arrival $arrival
  }
  return $best
}

# SWAPS
# Each round swaps, on every path that ends below the margin, the slowest gate with a faster
# flavour, or where there is none the path's flop, once per round, then times again.
set swapped [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} break
  set picked [dict create]
  set stuck 0
  foreach path_end $paths {
    set inst [slowest_swappable $path_end]
    if {$inst eq ""} { set inst [swappable_flop $path_end] }
    if {$inst eq ""} { incr stuck; continue }
    dict set picked [get_full_name $inst] $inst
  }
  if {[dict size $picked] == 0} {
    puts "eco_vt_swap.tcl: round $round: [llength $paths] paths below the margin and no cell left to swap"
    break
  }
  dict for {name inst} $picked {
    set from [[[sta::sta_to_db_inst $inst] getMaster] getName]
    replace_cell $inst [faster_flavour $from]
    if {![dict exists $swapped $name]} { dict set swapped $name [list $inst $from] }
  }
  puts "eco_vt_swap.tcl: round $round: [llength $paths] endpoints below ${setup_margin} ps, [dict size $picked] cells swapped, $stuck paths with no cell to swap"
}

# HOLD
# A faster cell shortens the hold paths through it too: a swap on a path that now misses hold
# at FF is taken back.
set reverted 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $swapped $name]} {
      lassign [dict get $swapped $name] inst from
      replace_cell $inst $from
      dict unset swapped $name
      incr reverted
    }
  }
}

puts "eco_vt_swap.tcl: after the swaps: [dict size $swapped] cells with a faster flavour, $reverted taken back for hold"
# Logic cells by flavour; fill, tap and decap cells have no timing and are left out.
set by_flavour [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match {*FILL*} [$master getName]] || [string match {*DECAP*} [$master getName]]
      || [string match {TAPCELL*} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr by_flavour $vt }
}
puts "eco_vt_swap.tcl: logic cells by flavour: [dict get $by_flavour R] RVT, [dict get $by_flavour L] LVT, [dict get $by_flavour SL] SLVT"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 1
# The paths that still end below the margin, each to its end.
report_checks -path_delay max -corner slow -slack_max $setup_margin -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {cap slew} -digits 2
foreach corner {slow fast} {
  report_check_types -max_slew -max_capacitance -violators -corner $corner
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
