# Detailed route of an edited routed database. The router can stop on an untouched pin without
# an access point (DRT-1231: u_cpl.lines[2][1] SE in run eco-2, u_cpl.lines[21][55] SE in
# eco-4, three SDFH SE and SI pins in age-1). The router stops where a wire end of the pin's net
# lies on the pin inside its work box and none of the pin's access points does: a wire end on a
# gcell line, a few nm from the access point beyond it (eco/eco_pin_guard.py, which moves such
# cells before the route). Freeing the net's wires alone stopped on the same pin in eco-4, as
# the new route breaks its wire on the same line. So each pin that the error names has its cell
# moved by the fewest free sites along its row, the cell's nets lose their wires, and the route
# runs again, four times at most.
# Only the pins named since the attempt began are moved: the log holds every earlier attempt too,
# and in age-1 reading it whole moved the first attempt's cell again at each retry (+1, +1, -1).
proc detailed_route_with_retry {drc_report} {
  set block [ord::get_db_block]
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    flush stdout
    set log_start [expr {[file exists $log_file] ? [file size $log_file] : 0}]
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} break
    if {$attempt == 4 || ![string match *DRT-1231* $message]} { error $message }
    # The error reaches Tcl as its code alone; the pins it names are in the step's log.
    flush stdout
    if {![file exists $log_file]} { error "route_retry.tcl: DRT-1231, and no log $log_file to find its pins" }
    set log [open $log_file]
    seek $log $log_start
    set log_text [read $log]
    close $log
    set cells [dict create]
    foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $log_text] {
      set pin_name [string map [list "\\" ""] $pin_name]
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      set inst [$block findInst [route_retry_escaped $inst_name]]
      if {$inst eq "NULL"} { error "route_retry.tcl: no instance for the pin $pin_name that DRT-1231 names" }
      dict set cells $inst_name $inst
    }
    if {[dict size $cells] == 0} { error "route_retry.tcl: DRT-1231, but $log_file names no pin" }
    set freed 0
    dict for {name inst} $cells {
      route_retry_shift $block $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr freed }
      }
    }
    puts "route_retry.tcl: route attempt $attempt stopped on DRT-1231; [dict size $cells] cells moved, $freed nets lose their wires"
  }
}

# Moves a cell along its row to the nearest free place 1 to 8 sites away, keeping one site clear
# of each neighbour; mirrors it in place where there is none.
proc route_retry_shift {block inst} {
  set box [$inst getBBox]
  set site [[[$inst getMaster] getSite] getWidth]
  set spans {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$other_box xMax] < [$box xMin] - 10 * $site || [$other_box xMin] > [$box xMax] + 10 * $site} continue
    lappend spans [list [$other_box xMin] [$other_box xMax]]
  }
  lassign [$inst getLocation] x y
  foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set left [expr {[$box xMin] + $step * $site}]
    set right [expr {[$box xMax] + $step * $site}]
    set clear 1
    foreach span $spans {
      if {$left < [lindex $span 1] + $site && $right > [lindex $span 0] - $site} { set clear 0; break }
    }
    if {!$clear} continue
    $inst setLocation [expr {$x + $step * $site}] $y
    puts "route_retry.tcl: [$inst getName] moved by $step sites"
    return
  }
  # No free place: the cell is mirrored in place, as eco/eco_pin_guard.py does, which the site's
  # Y symmetry allows and which moves its pins along the row.
  set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  lassign [list [$box xMin] [$box yMin]] left bottom
  $inst setOrient $mirrored
  $inst setLocation $left $bottom
  puts "route_retry.tcl: [$inst getName] mirrored to $mirrored"
}

# The database keeps the brackets of an index that is part of a name escaped.
proc route_retry_escaped {name} { string map [list "\[" "\\\[" "\]" "\\\]"] $name }

# Cleanup round of an ECO route. In eco-5 the router ended with 2,200 violations after 64
# passes, stuck from its first pass on: shorts and spacing between rerouted nets and unchanged
# wires, which its later passes left alone. Every signal net in a violation then loses its wires
# and the route runs again. The round must run in an OpenROAD session of its own, on the database
# that the previous route wrote: eco-5's round, run so, reached 0 violations in 4 passes, while
# clean-1's, run in the first route's session, came back to the same 2,200 violations on the
# same 1,319 nets. Returns the number of nets freed, 0 when the report holds no violation.
proc detailed_route_cleanup_round {drc_report} {
  set block [ord::get_db_block]
  set nets [route_violation_nets $block $drc_report]
  if {[dict size $nets] == 0} { return 0 }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route_retry.tcl: cleanup round: [dict size $nets] nets in violations lose their wires"
  detailed_route_with_retry $drc_report
  return [dict size $nets]
}

# The number of violations in the router's report; a missing report is an error.
proc route_violation_count {drc_report} {
  if {![file exists $drc_report]} { error "route_retry.tcl: no violation report $drc_report" }
  set file [open $drc_report]
  set text [read $file]
  close $file
  return [regexp -all {violation type:} $text]
}

# The signal nets that the router's violation report names.
proc route_violation_nets {block drc_report} {
  set violations [route_violation_count $drc_report]
  set file [open $drc_report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    # Port nets keep their brackets plain, other nets escape them.
    set plain [string map [list "\\" ""] $name]
    set net [$block findNet $plain]
    if {$net eq "NULL"} { set net [$block findNet [route_retry_escaped $plain]] }
    if {$net eq "NULL"} { error "route_retry.tcl: the violation report names a net $name that the database lacks" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
  puts "route_retry.tcl: $violations violations on [dict size $nets] signal nets ($drc_report)"
  return $nets
}
