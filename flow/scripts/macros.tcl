# Places the 18 SRAM macros as floorplan_plan.tcl lays them out, found by their instance names.
source [file dirname [info script]]/floorplan_plan.tcl

set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# MACROS BY NAME
# The wrapper mre_sram holds the macro as u_macro in a generate block named after its shape.
# A macro is known by its unit (the top-level instance) and its wrapper's instance name.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set path [split [$inst getName] ./]
  if {[lindex $path end] ne "u_macro" || ![string match g_* [lindex $path end-1]]} {
    error "macros.tcl: macro [$inst getName] is not an mre_sram wrapper"
  }
  set unit [lindex $path 0]
  set sram [lindex $path end-2]
  if {![dict exists $macro_plan $unit/$sram]} {
    error "macros.tcl: the floorplan has no place for $unit/$sram"
  }
  lassign [dict get $macro_plan $unit/$sram] x y orientation
  place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]] -orientation $orientation
  lappend placed $unit/$sram
}
foreach name [dict keys $macro_plan] {
  if {$name ni $placed} { error "macros.tcl: $name is in the floorplan but not in the netlist" }
}

