# Spare cells for metal-only changes: clusters of mixed gates and scan flops beside the TLB compare
# logic, the ROB control and the CSR block, about 1% of the cells. Inputs are tied low; gates are
# dont_touch so repair keeps them. Flops stay free, because a dont_touch flop stops the tree builder,
# and their clock pins join clk so that an ECO flop already sits on a clock leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER CONTENTS
set spare_gates {
  INVx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 2
}
set spare_flop SDFHx1_ASAP7_75t_L
set flops_per_cluster 4
set clusters_per_region 10

# Regions, found by the names of the registers that the flat netlist keeps.
set regions {
  tlb_src u_tu_src.u_lookup.*
  tlb_dst u_tu_dst.u_lookup.*
  rob     u_rob.*
  csr     u_csr.*
}

set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} { error "spare_cells.tcl: no net clk" }

# Registers of one region as a list of {x y}.
proc region_points {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend points [$inst getLocation]
    }
  }
  return $points
}

set spare_count 0
set kept_cells {}
dict for {region pattern} $regions {
  set points [region_points $pattern]
  if {[llength $points] == 0} { error "spare_cells.tcl: no registers match $pattern" }

  # Clusters sit at registers spread evenly over the region's list, which follows placement order.
  set step [expr {max(1, [llength $points] / $clusters_per_region)}]
  for {set cluster 0} {$cluster < $clusters_per_region} {incr cluster} {
    lassign [lindex $points [expr {($cluster * $step) % [llength $points]}]] x y
    set prefix spare_${region}_${cluster}

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net

    set members {}
    dict for {master_name count} $spare_gates {
      for {set index 0} {$index < $count} {incr index} { lappend members $master_name }
    }
    for {set index 0} {$index < $flops_per_cluster} {incr index} { lappend members $spare_flop }

    set member_index 0
    foreach master_name $members {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "spare_cells.tcl: no master $master_name" }
      set inst [odb::dbInst_create $block $master ${prefix}_$member_index]
      $inst setLocation [expr {$x + ($member_index % 6) * 2 * $dbu}] [expr {$y + ($member_index / 6) * round(0.27 * $dbu)}]
      $inst setPlacementStatus PLACED
      # A flop's CLK has the signal type CLOCK, so the type alone does not pick the inputs.
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {$master_name ne $spare_flop} { lappend kept_cells $inst }
      incr member_index
      incr spare_count
    }
    lappend kept_cells $tie
  }
}
# global_connect skips dont_touch cells, so the supplies are joined first: the other order left 880
# spare gates and ties without VDD and VSS pins on a net (run route-3, grid check).
global_connect
foreach inst $kept_cells { $inst setDoNotTouch 1 }
puts "spare_cells.tcl: $spare_count spare cells in [expr {[dict size $regions] * $clusters_per_region}] clusters"
