# Feed points of VDD and VSS for the drop analysis, printed as signoff/mre.toml's [power] sources.
# The SoC grid feeds the block at bumps on a 43.2 um pitch in x and y: every second M9 strap of each
# net, where every second M8 strap of the same net crosses it.
read_db $::env(MRE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Strap centre lines of one net on one layer, in um, sorted.
proc strap_centres {net layer vertical} {
  global dbu
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$vertical} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set xs [strap_centres $net M9 1]
  set ys [strap_centres $net M8 0]
  if {[llength $xs] < 2 || [llength $ys] < 2} { error "feed_points.tcl: $name has no M8 and M9 straps" }
  set points {}
  for {set i 0} {$i < [llength $xs]} {incr i 2} {
    for {set j 0} {$j < [llength $ys]} {incr j 2} {
      lappend points [format {["M9", %.3f, %.3f]} [lindex $xs $i] [lindex $ys $j]]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
