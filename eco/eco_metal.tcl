# Procs of a metal-only revision, sourced after eco_edit.tcl. Every gate and register of the
# change is a spare cell that already stands in the routed database, and no cell is added,
# removed, moved or resized. A used spare keeps its master and place; a spare flop takes its
# register's synthesis name, as in the earlier revisions, so that equiv pairs it.

# NAMES
# A net of an earlier revision's edit, by the name that its script gave it.
proc eco_named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "$::eco_revision: no net $name in the start database" }
  return $net
}

# The synthesis name of an RTL register in the resynthesised netlist, such as
# u_csr.irq_inv_done_status$_SDFFE_PN0P_ for u_csr.irq_inv_done_status.
proc eco_synthesis_name {netlist register_name} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set pattern [string map [list . {\.}] $register_name]
  set found [lsort -unique [regexp -all -inline "\\\\$pattern\\\$\[A-Za-z0-9_\]+" $text]]
  if {[llength $found] != 1} { error "$::eco_revision: [llength $found] registers $register_name in $netlist" }
  return [string range [lindex $found 0] 1 end]
}

# SPARE GATES
# eco_gate's nearest unused spare of the master within the radius of its inputs' drivers; where
# it would make a new cell instead, the change stops.
set ::eco_spare_radius_um 60
proc eco_spare_gate {name master_name args} {
  set new_cells [llength $::eco_new_cells]
  set net [eco_gate $name $master_name {*}$args]
  if {[llength $::eco_new_cells] > $new_cells} {
    error "$::eco_revision: no unused $master_name within $::eco_spare_radius_um um of the inputs of $name"
  }
  set inst [[$net getFirstOutput] getInst]
  lappend ::eco_metal_map [list $name $master_name [$inst getName] [eco_location $inst]]
  return $net
}

# Whether an unused spare of the master stands within the spare radius of a point; eco_gate
# would make a new cell where none does.
proc eco_spare_within {master_name point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach spare $::eco_spare_gates {
    if {[[$spare getMaster] getName] eq $master_name
        && [eco_distance [eco_location $spare] $point] <= $::eco_spare_radius_um * $dbu} { return 1 }
  }
  return 0
}

# SPARE FLOPS
# The unused spare flop nearest to a point; spare flops sit on clk leaves.
proc eco_spare_flop {register_name point} {
  set inst [eco_flop $register_name clk $point]
  lappend ::eco_metal_map [list $register_name SDFH [lindex [lindex $::eco_renamed end] 0] [eco_location $inst]]
  return $inst
}

# SCAN
# The used spare flops join the shortest clk chains (0 to 14), one flop to a chain, so that the
# chains stay within one flop of each other as the plan asks. A flop joins only where the later
# neighbour's SI net is a scan-only net, whose one load is that SI pin, as on the output of a
# hold buffer of the chain: a long wire from there slows only the shift, which runs at 100 MHz.
# Tapped from a flop's QN, the wire would load a functional net that the edit's timing does not
# model (clean-1e: -7.0 ps at SS on u_pm.u_issue.credits[5], whose QN gained a 270 um branch).

# The best place of a flop in a chain: the scan-only tap that it lengthens least, as
# {index detour}, or {} where the chain has none.
proc eco_scan_place {flop chain} {
  set point [eco_location $flop]
  set flops [lindex $::eco_chains $chain]
  set best {}
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set later [lindex $flops $index]
    set tap [eco_net $later SI]
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL" || [llength [eco_loads $tap]] != 1} continue
    set source [eco_location [$driver getInst]]
    set after [eco_location $later]
    set detour [expr {[eco_distance $source $point] + [eco_distance $point $after] - [eco_distance $source $after]}]
    if {$best eq {} || $detour < [lindex $best 1]} { set best [list $index $detour] }
  }
  return $best
}

# The assignment of flops to distinct shortest chains with the least longest detour, then the
# least total: a flop placed first by itself could leave a later flop only a far chain
# (clean-1e: 286.6 um for the last of five, placed in turn).
proc eco_metal_scan_insert {flops} {
  if {[llength $::eco_chains] == 0} { eco_scan_trace }
  set shortest 1e9
  for {set chain 0} {$chain < 15} {incr chain} { set shortest [expr {min($shortest, [llength [lindex $::eco_chains $chain]])}] }
  set chains {}
  for {set chain 0} {$chain < 15} {incr chain} {
    if {[llength [lindex $::eco_chains $chain]] == $shortest} { lappend chains $chain }
  }
  if {[llength $chains] < [llength $flops]} { error "$::eco_revision: [llength $flops] flops for [llength $chains] shortest chains" }
  set places [dict create]
  foreach flop $flops {
    foreach chain $chains { dict set places $flop $chain [eco_scan_place $flop $chain] }
  }
  set ::eco_scan_best {}
  eco_scan_assign $flops $chains $places {} 0 0
  if {$::eco_scan_best eq {}} { error "$::eco_revision: no scan-only taps for the new flops in the shortest clk chains" }
  foreach flop $flops chain [lindex $::eco_scan_best 2] {
    lassign [dict get $places $flop $chain] index detour
    eco_scan_join $flop $chain $index $detour
  }
}

# Depth-first search over the assignments; ::eco_scan_best holds {longest total chains}.
proc eco_scan_assign {flops chains places chosen longest total} {
  if {[llength $chosen] == [llength $flops]} {
    lassign $::eco_scan_best best_longest best_total
    if {$::eco_scan_best eq {} || $longest < $best_longest || ($longest == $best_longest && $total < $best_total)} {
      set ::eco_scan_best [list $longest $total $chosen]
    }
    return
  }
  set flop [lindex $flops [llength $chosen]]
  foreach chain $chains {
    if {$chain in $chosen} continue
    set place [dict get $places $flop $chain]
    if {$place eq {}} continue
    set detour [lindex $place 1]
    if {$::eco_scan_best ne {} && max($longest, $detour) > [lindex $::eco_scan_best 0]} continue
    eco_scan_assign $flops $chains $places [concat $chosen $chain] [expr {max($longest, $detour)}] [expr {$total + $detour}]
  }
}

# The flop takes the tap and the nearest scan enable leaf, and feeds the later neighbour from QN
# through a spare buffer.
proc eco_scan_join {flop chain index detour} {
  set flops [lindex $::eco_chains $chain]
  set later [lindex $flops $index]
  # Where a spare buffer stands within reach of the hold buffer that drives the tap, it repeats
  # the tap to the flop, so that the long wire has a stronger driver for its slew.
  set tap [eco_net $later SI]
  if {[eco_spare_within BUFx4_ASAP7_75t_R [eco_source $tap]]} {
    set tap [eco_spare_gate "scan_in_[llength $::eco_metal_map]" BUFx4_ASAP7_75t_R A $tap]
  }
  eco_connect [$flop findITerm SI] $tap
  eco_connect [$flop findITerm SE] [eco_scan_enable_near [eco_location $flop]]
  # A spare buffer on the way out holds the shift path off the later flop's clock, whose leaf
  # may arrive after the spare flop's.
  set scan_out [eco_spare_gate "scan_out_[llength $::eco_metal_map]" BUFx4_ASAP7_75t_R A [eco_net $flop QN]]
  eco_connect [$later findITerm SI] $scan_out
  lset ::eco_chains $chain [linsert $flops $index $flop]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "$::eco_revision: %s joins scan chain %d before %s, %.1f um longer, %d flops" [$flop getName] $chain \
    [$later getName] [expr {$detour / double($dbu)}] [llength [lindex $::eco_chains $chain]]]
}

# The scan enable net of the clk chain flop nearest to a point. Every leaf of the scan enable
# tree carries scan_en through buffers alone, so any leaf serves, and the nearest keeps the new
# branch short (the later neighbour's leaf lay up to 140.3 um away in clean-1e).
proc eco_scan_enable_near {point} {
  set best ""
  for {set chain 0} {$chain < 15} {incr chain} {
    foreach inst [lindex $::eco_chains $chain] {
      if {[lsearch -exact $::eco_used_spares $inst] >= 0} continue
      set distance [eco_distance [eco_location $inst] $point]
      if {$best ne "" && $distance >= $best_distance} continue
      set net [eco_net $inst SE]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "$::eco_revision: no scan enable leaf near [eco_microns $point]" }
  return $best
}

# ESTIMATED WIRES
# A rewired net with few loads gets a star of wires from its driver, 1.25 times the Manhattan
# distance to each load, at the platform's average signal-layer resistance and capacitance: a pi
# model at the driver and an Elmore delay per load. A rewired net with more loads (a reset or
# scan enable tree that gained a pin) keeps sign-off's parasitics, which leave out the new
# branch: a star over its whole spread would be far longer than its tree.
set ::eco_wire_detour 1.25
set ::eco_wire_kohm_per_um 0.0323151
set ::eco_wire_ff_per_um 0.173323
set ::eco_wire_star_loads 8
proc eco_estimate_wires {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set longest 0
  set estimated 0
  dict for {name net} $::eco_touched_nets {
    set driver [$net getFirstOutput]
    set loads [eco_loads $net]
    if {$driver eq "NULL" || [llength $loads] == 0 || [llength $loads] > $::eco_wire_star_loads} continue
    set driver_point [eco_location_of_iterm $driver]
    set driver_pin [eco_sta_pin $driver]
    set lengths {}
    set total_um 0.0
    foreach iterm $loads {
      set length_um [expr {$::eco_wire_detour * [eco_distance $driver_point [eco_location_of_iterm $iterm]] / double($dbu)}]
      lappend lengths $length_um
      set total_um [expr {$total_um + $length_um}]
      set longest [expr {max($longest, $length_um)}]
    }
    set wire_ff [expr {$::eco_wire_ff_per_um * $total_um}]
    set wire_kohm [expr {$::eco_wire_kohm_per_um * $total_um}]
    sta::set_pi_model $driver_pin [expr {max($wire_ff / 6.0, 1e-6)}] [expr {max($wire_kohm * 12.0 / 25.0, 1e-6)}] [expr {max($wire_ff * 5.0 / 6.0, 1e-6)}]
    foreach iterm $loads length_um $lengths {
      set elmore_ps [expr {$::eco_wire_kohm_per_um * $length_um * $::eco_wire_ff_per_um * $length_um / 2.0}]
      sta::set_elmore $driver_pin [eco_sta_pin $iterm] [expr {max($elmore_ps, 1e-6)}]
    }
    incr estimated
  }
  puts [format "$::eco_revision: estimated wires on $estimated of [dict size $::eco_touched_nets] rewired nets, longest load %.1f um" $longest]
}

# NEW BRANCHES
# A rewired net with more loads than the star keeps sign-off's parasitics, so a used spare's pin
# on it adds a branch that the timing leaves out. Each such branch is measured from the nearest
# pin of the net that is not on a used spare; a branch longer than the limit stops the edit, so
# that the judgement below never passes a load that it does not see.
set ::eco_branch_limit_um 30
proc eco_unmodelled_branches {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set longest 0.0
  set longest_net ""
  dict for {name net} $::eco_touched_nets {
    set loads [eco_loads $net]
    if {[llength $loads] <= $::eco_wire_star_loads} continue
    set old_points {}
    set new_points {}
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $::eco_used_spares [$iterm getInst]] >= 0} {
        if {![$iterm isOutputSignal]} { lappend new_points [eco_location_of_iterm $iterm] }
      } else {
        lappend old_points [eco_location_of_iterm $iterm]
      }
    }
    foreach point $new_points {
      set nearest ""
      foreach old $old_points {
        set distance [eco_distance $point $old]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest eq ""} continue
      set branch_um [expr {$nearest / double($dbu)}]
      if {$branch_um > $longest} {
        set longest $branch_um
        set longest_net $name
      }
    }
  }
  puts [format "$::eco_revision: longest new branch on a net of more than $::eco_wire_star_loads loads %.1f um (%s)" $longest $longest_net]
  if {$longest > $::eco_branch_limit_um} {
    error [format "$::eco_revision: a new branch of %.1f um on %s, which the judgement does not model" $longest $longest_net]
  }
}

# The timer's pin of a database pin; the stored name keeps an index's brackets escaped, as the
# timer's patterns need.
proc eco_sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} { error "$::eco_revision: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}

proc eco_location_of_iterm {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# JUDGEMENT
# The change is timed in sign-off's functional mode on sign-off's parasitics of the start
# database, read after the edit, and on the estimate above for the rewired nets.
set ::eco_slew_limit_ps 320
proc eco_metal_judge {spef_dir endpoints} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(MRE_SDC_FILE)]
  foreach {corner spef} [list slow $spef_dir/SS.spef fast $spef_dir/FF.spef] {
    if {![file exists $spef]} { error "$::eco_revision: no sign-off parasitics $spef" }
    read_spef -corner $corner $spef
  }
  # The wire models are set for the command's scene, one corner at a time.
  foreach corner {slow fast} {
    sta::set_cmd_scene [sta::find_scene $corner]
    eco_estimate_wires
  }
  eco_unmodelled_branches
  puts "$::eco_revision: timing on sign-off's parasitics and estimated rewired nets"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -format full_clock_expanded -fields {cap slew} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {cap slew} -digits 1
  foreach endpoint $endpoints {
    report_checks -path_delay max -to [get_pins $endpoint] -format summary -digits 1
    report_checks -path_delay min -to [get_pins $endpoint] -format summary -digits 1
  }
  # The specification's electrical slew limit, here for the edit's timing only: a long new wire,
  # such as a scan net to a far chain, must keep every pin's slew under it.
  set_max_transition $::eco_slew_limit_ps [current_design]
  puts "$::eco_revision: slew against $::eco_slew_limit_ps ps"
  report_check_types -max_slew -digits 1
  report_check_types -max_slew -violators -digits 1
}

# FINISH
# The rewired nets lose their wires and are routed globally; nothing is legalised and the fill
# stays. Every start cell must still stand where it stood, with its master; a spare flop that
# took a register's name counts as the same cell.
proc eco_metal_finish {output_odb} {
  set block [ord::get_db_block]
  dict for {name net} $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  set renamed [dict create]
  foreach pair $::eco_renamed { dict set renamed [lindex $pair 1] [lindex $pair 0] }
  set changed 0
  set count 0
  foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    if {[dict exists $renamed $name]} { set name [dict get $renamed $name] }
    if {![dict exists $::eco_before $name]
        || [dict get $::eco_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      puts "$::eco_revision: cell [$inst getName] is new, moved or resized"
      incr changed
    }
  }
  if {$count != [dict size $::eco_before]} { error "$::eco_revision: $count cells, [dict size $::eco_before] before the change" }
  if {$changed > 0} { error "$::eco_revision: $changed cells added, moved or resized in a metal-only change" }

  set spare_flops 0
  foreach inst $::eco_used_spares { incr spare_flops [[$inst getMaster] isSequential] }
  puts "$::eco_revision: cells added 0, moved 0, resized 0"
  puts "$::eco_revision: spares used [llength $::eco_used_spares] ([expr {[llength $::eco_used_spares] - $spare_flops}] gates, $spare_flops flops)"
  puts "$::eco_revision: nets rerouted [dict size $::eco_touched_nets]"
  foreach entry $::eco_metal_map {
    lassign $entry function master spare point
    puts "$::eco_revision: spare $spare ($master) at [eco_microns $point] serves $function"
  }
  orfs_write_db $output_odb
}
