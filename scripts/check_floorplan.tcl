# Holds a placed database and the flow's settings to the floorplan and scan targets of the architecture.
# Usage: MRE_ODB=FILE MRE_ROUTING_LAYERS="MIN_ROUTING_LAYER: M2 MAX_ROUTING_LAYER: M7" openroad -exit scripts/check_floorplan.tcl
read_db $::env(MRE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok what} {
  global failures
  if {$ok} { puts "pass: $what" } else { puts "FAIL: $what"; incr failures }
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# OUTLINE AND UTILIZATION
# 46% at the first synthesis; scan flops and repair buffers may add up to 65% by the end of placement.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
result [expr {abs($core_width / $core_height - 1.6) < 0.01}] "core $core_width x $core_height um is 1.6 : 1, long side east-west"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {$utilization >= 44.0 && $utilization <= 65.0}] [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2) within 44 to 65%%" $utilization $cell_area $macro_area]

# MACROS
source [file dirname [info script]]/../flow/scripts/floorplan_plan.tcl
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set path [split [$inst getName] ./]
  set unit [lindex $path 0]
  set sram [lindex $path end-2]
  if {![dict exists $macro_plan $unit/$sram]} { result 0 "$unit/$sram has a place in the floorplan"; continue }
  lassign [dict get $macro_plan $unit/$sram] x y orientation
  lassign [$inst getLocation] at_x at_y
  set off [expr {max(abs([um $at_x] - $core_left - $x), abs([um $at_y] - $core_bottom - $y))}]
  result [expr {$off < 0.2 && [$inst getOrient] eq $orientation && [$inst isFixed]}] \
    "$unit/$sram fixed at its place ($off um off) in $orientation, found [$inst getOrient]"
}
result [expr {[llength $macros] == 18}] "18 macros, found [llength $macros]"

# KEEP-OUTS
# No standard cell within 2 um of a macro (the rows' halo); blockages only as the partial strips on pin edges.
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {2 * $dbu - 1}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} { incr crowded }
  }
}
result [expr {$crowded == 0}] "no standard cell inside a macro keep-out, found $crowded"
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] >= 100} { incr hard }
}
result [expr {$hard == 0}] "no full placement blockage, found $hard"

# PIN SIDES
set die [$block getDieArea]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    axr_* { set edge west }
    axw_* { set edge east }
    scan_* { set edge south }
    default { set edge north }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $on $edge]} { lappend wrong $name }
}
result [expr {[llength $wrong] == 0}] "every signal pin on its edge; wrong: [lrange $wrong 0 9]"

# SCAN CHAINS
# Sixteen chains from scan_in[k] to scan_out[k]; chain 15 holds the lite_clk flops, chains 0 to 14 balanced.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    set input [expr {[$gate findITerm CLK] ne "NULL" ? [$gate findITerm CLK] : [$gate findITerm A]}]
    set net [$input getNet]
  }
}

# The next scan flop or port along a chain net, searched through the buffers and delay cells that repair added.
proc chain_step {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {none {}}
}
set on_chain 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set length 0
  set clocks {}
  while {1} {
    lassign [chain_step $net] kind found
    if {$kind ne "flop"} break
    incr length
    dict set clocks [clock_root $found] 1
    set net [[$found findITerm QN] getNet]
  }
  set ends [expr {$kind eq "port" && $found eq "scan_out\[$chain\]"}]
  set clock [expr {$chain == 15 ? "lite_clk" : "clk"}]
  result [expr {$ends && [dict keys $clocks] eq $clock}] "chain $chain: $length flops on [dict keys $clocks], ends at $found"
  lappend lengths $length
  incr on_chain $length
}
# The input port behind a net, through buffers.
proc driving_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set scan_flops 0
set plain_flops 0
set free_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  # Spare flops (from the clock tree stage on) wait off the chains for a metal-only change.
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match DFF* $name]} { incr plain_flops }
  if {[string match ICG* $name] && [driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr free_gates }
}
set clk_lengths [lrange $lengths 0 14]
result [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 1}] "clk chains balanced: $clk_lengths"
result [expr {$on_chain == $scan_flops && $plain_flops == 0}] "every flop is a scan flop on a chain: $on_chain of $scan_flops, $plain_flops plain"
result [expr {$free_gates == 0}] "every clock gate's SE on scan_en, $free_gates not"

# THRESHOLD-VOLTAGE MIX
# SLVT at most 32% of the standard-cell instances; fill, decap and tap cells are left out.
set flavours [dict create R 0 L 0 SL 0]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
  if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
    incr counted
  }
}
set slvt_share [expr {$counted ? 100.0 * [dict get $flavours SL] / $counted : 100.0}]
result [expr {$counted > 0 && $slvt_share <= 32.0}] [format "SLVT %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d) at most 32%%" \
  $slvt_share $counted [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL]]

# ROUTING LAYERS
# Signals on M2 to M7; supply straps on M1, M2, M5, M6, M8 and M9, with only vias on M7.
# pdngen's small DRCFILL patches around via stacks are no straps.
result [expr {[regexp {MIN_ROUTING_LAYER: M2\M} $::env(MRE_ROUTING_LAYERS)] && [regexp {MAX_ROUTING_LAYER: M7\M} $::env(MRE_ROUTING_LAYERS)]}] "flow routes signals on M2 to M7: $::env(MRE_ROUTING_LAYERS)"
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} { dict set strap_layers [[$wire getTechLayer] getName] 1 }
    }
  }
}
result [expr {[lsort [dict keys $strap_layers]] eq {M1 M2 M5 M6 M8 M9}}] "supply straps on [lsort [dict keys $strap_layers]]"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {M4 M5}} { lappend high_pins [$bterm getName] }
}
result [expr {[llength $high_pins] == 0}] "signal pins on M4 and M5; others: [lrange $high_pins 0 9]"

puts [expr {$failures ? "CHECK-FLOORPLAN FAIL: $failures failed" : "CHECK-FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
