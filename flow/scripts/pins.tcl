# Pins by edge, in the order of the data flow. Sourced as FOOTPRINT_TCL, so the flow keeps these places.
# West and east pins are on M4, north and south pins on M5, each spread evenly over its span of the core.

# Port names matching any of the patterns, in the patterns' order, bus bits ascending.
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set matched [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      expr {[string match $pattern $name] ? $name : [continue]}
    }]
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads pins over a span of one edge; from and to are in um from the core's origin.
proc place_along {edge names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {($to - $from) / $count}]
  if {$step < 0.096} { error "pins.tcl: $count pins do not fit on the $edge edge between $from and $to um" }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 [expr {$core_bottom + $along}]] -pin_size {0.2 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_right [expr {$core_bottom + $along}]] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list [expr {$core_left + $along}] $die_top] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list [expr {$core_left + $along}] 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    incr index
  }
}

# SPANS
# The south band holds the payload path up to the staging block's top; the logic belt lies above it.
source [file dirname [info script]]/floorplan_plan.tcl
set band_top $south_band_top
set belt_top $wide_y

# WEST: AXI4 READ MASTER
# R data enters across the south band, beside the input register and the rotator; AR and the R control above it.
place_along west [ports_matching axr_rdata*] 1.0 $band_top
place_along west [ports_matching axr_rid* axr_rresp* axr_rlast axr_rvalid axr_rready axr_ar*] $band_top $belt_top

# EAST: AXI4 WRITE MASTER
place_along east [ports_matching axw_wdata* axw_wstrb*] 1.0 $band_top
place_along east [ports_matching axw_wlast axw_wvalid axw_wready axw_aw* axw_b*] $band_top $belt_top

# NORTH: DOORBELLS, NOTIFICATIONS, AXI4-LITE, CLOCKS AND RESET
# These share the gap between ctx and the consumer's tag macros; the clocks sit in its middle.
place_along north [ports_matching db_* nt_* clk lite_clk rst_n csr_*] $pin_gap_from $pin_gap_to

# SOUTH: SCAN
# Chain inputs on the west logic region, outputs on the east one, so every chain runs west to east.
place_along south [ports_matching scan_en scan_in*] 2.0 50.0
place_along south [ports_matching scan_out*] [expr {$core_width - 50.0}] [expr {$core_width - 2.0}]
