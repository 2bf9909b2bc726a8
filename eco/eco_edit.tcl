# Procs shared by the revision scripts eco1.tcl and eco2.tcl, sourced after load_design.
# Registers are found by the names that synthesis gives them. A flop holds its value inverted,
# because SDFH has only QN: a register's QN net carries the complement of its value.

# UNITS AND NAMES
proc eco_microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}

# The database escapes the brackets of an index that is part of a name.
proc eco_plain {name} { string map [list "\\" ""] $name }
proc eco_escaped {name} { string map [list "\[" "\\\[" "\]" "\\\]"] $name }

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} { return $iterm }
  }
  error "eco: [$inst getName] has no output pin"
}

proc eco_is_buffer {master_name} { regexp {^(BUF|HB|INV)} $master_name }

# START
# The snapshot of every instance, the spare cells not yet used, the register index and the
# incremental global route. It runs before any edit.
proc eco_begin {revision} {
  set ::eco_revision $revision
  set block [ord::get_db_block]
  set ::eco_before [dict create]
  set ::eco_registers [dict create]
  set ::eco_spare_gates {}
  set ::eco_spare_flops {}
  set ::eco_new_cells {}
  set ::eco_used_spares {}
  set ::eco_renamed {}
  set ::eco_touched_nets [dict create]
  set ::eco_chains {}

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    dict set ::eco_before $name [list [$master getName] {*}[$inst getLocation]]
    if {[string match spare_* $name]} {
      if {[[eco_output_iterm $inst] getNet] ne "NULL"} continue
      if {[$master isSequential]} {
        lappend ::eco_spare_flops $inst
      } elseif {![string match TIE* [$master getName]]} {
        lappend ::eco_spare_gates $inst
      }
      continue
    }
    if {[$master isSequential]} {
      set key [lindex [split [eco_plain $name] "\$"] 0]
      if {[dict exists $::eco_registers $key]} {
        dict lappend ::eco_registers $key $inst
      } else {
        dict set ::eco_registers $key [list $inst]
      }
    }
  }
  puts "$revision: [dict size $::eco_before] cells, [llength $::eco_spare_gates] spare gates and\
    [llength $::eco_spare_flops] spare flops unused"

  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
  global_route -start_incremental
}

# QUERIES
# A register by its RTL name (u_rob.live_count[0]); synthesis adds a suffix after $.
proc eco_register {name} {
  if {![dict exists $::eco_registers $name]} { error "$::eco_revision: no register $name" }
  set found [dict get $::eco_registers $name]
  if {[llength $found] != 1} { error "$::eco_revision: [llength $found] registers named $name" }
  set inst [lindex $found 0]
  puts "$::eco_revision: register $name is [$inst getName] at [eco_microns [eco_location $inst]]"
  return $inst
}

proc eco_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$::eco_revision: [$inst getName]/$pin has no net" }
  return $net
}

proc eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::eco_touched_nets [$net getName] $net }
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  eco_touch $net
}

# Where a net's value comes from: its driver's pin, or the centre of the die for a port.
proc eco_source {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [[ord::get_db_block] getDieArea]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RESET
# rst_n is registered at its pin; that flop's QN is the active-high reset of every unit. The
# nets of its buffer tree are listed with their polarity, so that a gate can take a local one.
proc eco_reset_nets {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm rst_n] getNet]
  set reset_flop ""
  for {set depth 0} {$depth < 20 && $reset_flop eq ""} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} { set reset_flop $inst }
      if {[string match BUF* $master_name] && [[$iterm getMTerm] getName] eq "A"} { set next [[$inst findITerm Y] getNet] }
    }
    if {$reset_flop eq "" && $next eq "NULL"} break
    set net $next
  }
  if {$reset_flop eq ""} { error "$::eco_revision: no register of rst_n at its pin" }
  puts "$::eco_revision: the rst_n pin register is [$reset_flop getName]"

  set tree {}
  set queue [list [list [eco_net $reset_flop QN] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    lappend tree [list $net [expr {$inversions % 2}] [eco_source $net]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[eco_is_buffer $master_name] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue [list $output [expr {$inversions + [string match INV* $master_name]}]] }
      }
    }
  }
  set ::eco_reset_tree $tree
}

# The active-high reset net nearest to a point.
proc eco_reset {point} {
  if {![info exists ::eco_reset_tree]} { eco_reset_nets }
  set best ""
  foreach entry $::eco_reset_tree {
    lassign $entry net inverted source
    if {$inverted} continue
    set distance [eco_distance $source $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# GATES
# A gate of the patch: the nearest unused spare of the same master within 30 um of its inputs'
# drivers, else a new cell there, which legalisation then moves to a free site. eco_new_gate and
# eco_gate_at put a new cell at its inputs' drivers or at a given point, for a gate on a path
# that cannot afford a spare's drive or wire.
set ::eco_spare_radius_um 30

proc eco_centroid {connections} {
  set x 0
  set y 0
  foreach {pin net} $connections {
    lassign [eco_source $net] net_x net_y
    set x [expr {$x + $net_x}]
    set y [expr {$y + $net_y}]
  }
  set count [expr {[llength $connections] / 2}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_gate {name master_name args} {
  set point [eco_centroid $args]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst ""
  set best_distance [expr {$::eco_spare_radius_um * $dbu}]
  foreach spare $::eco_spare_gates {
    if {[[$spare getMaster] getName] ne $master_name} continue
    set distance [eco_distance [eco_location $spare] $point]
    if {$distance <= $best_distance} {
      set inst $spare
      set best_distance $distance
    }
  }
  if {$inst eq ""} { return [eco_gate_at $point $name $master_name {*}$args] }
  set ::eco_spare_gates [lsearch -all -inline -not -exact $::eco_spare_gates $inst]
  $inst setDoNotTouch 0
  lappend ::eco_used_spares $inst
  return [eco_wire_gate $inst $name {*}$args]
}

proc eco_new_gate {name master_name args} {
  return [eco_gate_at [eco_centroid $args] $name $master_name {*}$args]
}

proc eco_gate_at {point name master_name args} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "$::eco_revision: no master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master ${::eco_revision}_gate_$name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return [eco_wire_gate $inst $name {*}$args]
}

proc eco_wire_gate {inst name args} {
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$::eco_revision: [[$inst getMaster] getName] has no pin $pin" }
    eco_connect $iterm $net
  }
  set output [odb::dbNet_create [ord::get_db_block] ${::eco_revision}_$name]
  eco_connect [eco_output_iterm $inst] $output
  return $output
}

# FLOPS
# A clk register takes the unused spare flop nearest to a point; spare flops already sit on clk
# leaves. A lite_clk register is a new flop on the lite_clk leaf of the nearest lite_clk flop,
# beside that flop. Either takes the register's synthesis name, so that equiv pairs it.
proc eco_flop {register_name clock point} {
  set block [ord::get_db_block]
  set name [eco_escaped $register_name]
  if {$clock eq "clk"} {
    set inst ""
    foreach spare $::eco_spare_flops {
      set distance [eco_distance [eco_location $spare] $point]
      if {$inst eq "" || $distance < $best_distance} {
        set inst $spare
        set best_distance $distance
      }
    }
    if {$inst eq ""} { error "$::eco_revision: no spare flop left for $register_name" }
    set ::eco_spare_flops [lsearch -all -inline -not -exact $::eco_spare_flops $inst]
    lappend ::eco_used_spares $inst
    lappend ::eco_renamed [list [$inst getName] $name]
    $inst rename $name
    foreach pin {D SI SE} { eco_touch [[$inst findITerm $pin] getNet] }
  } else {
    set neighbour [eco_clock_neighbour $clock $point]
    set inst [odb::dbInst_create $block [$neighbour getMaster] $name]
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $inst
    eco_connect [$inst findITerm CLK] [eco_net $neighbour CLK]
  }
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    eco_connect [$inst findITerm QN] [odb::dbNet_create $block ${::eco_revision}_[string map {. _ [ _ ] _ $ _} $register_name]]
  }
  puts "$::eco_revision: register $register_name on $clock at [eco_microns [eco_location $inst]]"
  return $inst
}

# The clock port that a CLK pin traces back to, through clock gates and buffers.
proc eco_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc eco_clock_neighbour {clock point} {
  set best ""
  foreach {key insts} $::eco_registers {
    foreach inst $insts {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      set distance [eco_distance [eco_location $inst] $point]
      if {$best ne "" && $distance >= $best_distance} continue
      if {[eco_clock_root $inst] ne $clock} continue
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "$::eco_revision: no $clock flop" }
  return $best
}

proc eco_data {flop net} {
  eco_connect [$flop findITerm D] $net
}

# The input pins on a net.
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# A pin of a macro by its bus bit (wd_in[30]).
proc eco_macro_pin {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} { return $iterm }
  }
  error "$::eco_revision: [$inst getName] has no pin $pin"
}

# SCAN CHAINS
# Chains are traced from each scan_in port through the buffers that hold repair added. A new flop
# joins one of the shortest clk chains (chains 0 to 14 differ by at most one flop) or the
# lite_clk chain 15, between the two neighbours that it lengthens least. It takes the later
# neighbour's SI net and feeds that neighbour from QN, so each chain still inverts at every flop.
proc eco_scan_trace {} {
  set block [ord::get_db_block]
  set ::eco_chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next ""
      set queue [list $net]
      while {[llength $queue] > 0 && $next eq ""} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI" && [string match SDFH* $master_name]} {
            set next $inst
          } elseif {$pin eq "A" && [eco_is_buffer $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue $output }
          }
        }
      }
      if {$next eq ""} break
      lappend flops $next
      set net [eco_net $next QN]
    }
    lappend ::eco_chains $flops
  }
  set lengths {}
  foreach flops $::eco_chains { lappend lengths [llength $flops] }
  puts "$::eco_revision: scan chain lengths $lengths"
}

proc eco_scan_insert {flop clock} {
  if {[llength $::eco_chains] == 0} { eco_scan_trace }
  if {$clock eq "lite_clk"} {
    set candidates {15}
  } else {
    set shortest 1e9
    for {set chain 0} {$chain < 15} {incr chain} { set shortest [expr {min($shortest, [llength [lindex $::eco_chains $chain]])}] }
    set candidates {}
    for {set chain 0} {$chain < 15} {incr chain} {
      if {[llength [lindex $::eco_chains $chain]] == $shortest} { lappend candidates $chain }
    }
  }

  set point [eco_location $flop]
  set best ""
  foreach chain $candidates {
    set flops [lindex $::eco_chains $chain]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set before [eco_location [lindex $flops [expr {$index - 1}]]]
      set after [eco_location [lindex $flops $index]]
      set detour [expr {[eco_distance $before $point] + [eco_distance $point $after] - [eco_distance $before $after]}]
      if {$best eq "" || $detour < $best_detour} {
        set best [list $chain $index]
        set best_detour $detour
      }
    }
  }
  lassign $best chain index
  set flops [lindex $::eco_chains $chain]
  set later [lindex $flops $index]
  eco_connect [$flop findITerm SE] [eco_net $later SE]
  eco_connect [$flop findITerm SI] [eco_net $later SI]
  eco_connect [$later findITerm SI] [eco_net $flop QN]
  lset ::eco_chains $chain [linsert $flops $index $flop]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "$::eco_revision: [$flop getName] joins scan chain $chain between [[lindex $flops [expr {$index - 1}]] getName]\
    and [$later getName], [format %.1f [expr {$best_detour / double($dbu)}]] um longer"
}

# TIMING REPAIR
# The edit's new paths are timed on placement parasitics, which the routed nets of the start also
# get here, and repaired in a second incremental round. Global-route parasitics stopped repair
# with RSZ-0074: the incremental route had left an edited net (net25163, 20 pins) routed to one
# pin, also after a full global route first (rev-trial-2, rev-trial-3). Repair may resize and add
# cells but removes none, so that every start cell stays (frozen counts a removed cell as moved).
# Unchanged cells are locked through legalisation. The setup margin is route-6's loss from global
# route's estimate to extraction (29.6 ps on the worst path); its size for placement parasitics
# is not measured yet. Hold paths are short and lose little.
set ::eco_setup_margin_ps 30
set ::eco_hold_margin_ps 5
proc eco_repair {} {
  set block [ord::get_db_block]
  # Constraints as in the post-route ECO stage: the tree is built, and scan_en stays free so that
  # shift paths keep their hold repair.
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(MRE_SDC_FILE)]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  estimate_parasitics -placement
  puts "$::eco_revision: before repair (placement parasitics)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach path_end [find_timing_paths -sort_by_slack -group_path_count 5 -unique_paths_to_endpoint] {
    puts [format "$::eco_revision: setup %.1f ps from %s to %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }

  set repair_before [dict create]
  foreach inst [$block getInsts] {
    dict set repair_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  set ::env(SETUP_SLACK_MARGIN) $::eco_setup_margin_ps
  set ::env(HOLD_SLACK_MARGIN) $::eco_hold_margin_ps
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $repair_before $name]
        && [lindex [dict get $repair_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $repair_before $name]
        && [dict get $repair_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      eco_touch $net
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  estimate_parasitics -placement
  puts "$::eco_revision: repair changed or added $repaired cells"
  puts "$::eco_revision: after repair (placement parasitics)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# FINISH
# New cells are legalised with every other cell locked, the fillers go back where no new cell
# stands, the nets of every new, used or rewired cell lose their wires, and global route ends.
proc eco_finish {output_odb} {
  set block [ord::get_db_block]

  # Fillers
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers

  # Legalisation
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Changed nets
  dict for {name net} $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  eco_repair

  # Fillers back
  # A filler returns where no new, resized or moved cell now stands.
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {[dict exists $::eco_before $name]
        && [dict get $::eco_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $fillers {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set overlap 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} { set overlap 1 }
      }
    }
    if {$overlap} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "$::eco_revision: [llength $fillers] fillers, $restored back in place"
  global_connect

  # Figures
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $::eco_before $name]} {
      incr added
    } elseif {[lrange [dict get $::eco_before $name] 1 2] ne [$inst getLocation]} {
      incr moved
    }
  }
  set spare_flops 0
  foreach inst $::eco_used_spares { incr spare_flops [[$inst getMaster] isSequential] }
  puts "$::eco_revision: cells added $added ([llength $::eco_new_cells] new, [llength $::eco_renamed] spare flops renamed)"
  puts "$::eco_revision: cells moved $moved"
  puts "$::eco_revision: spares used [llength $::eco_used_spares] ([expr {[llength $::eco_used_spares] - $spare_flops}] gates, $spare_flops flops)"
  puts "$::eco_revision: nets rerouted [dict size $::eco_touched_nets]"
  foreach pair $::eco_renamed { puts "$::eco_revision: spare flop [lindex $pair 0] is now [lindex $pair 1]" }
  orfs_write_db $output_odb
}
