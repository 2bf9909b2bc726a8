# Clock tree figures of one database at one corner, against the plan's targets:
# skew among the flops of each clock, insertion at SS, the SRAM clocks' lead on the flops' mean,
# and the difference between the clk and lite_clk insertions. Exits 1 on a miss.
# Run through ORFS (make clock-report), which loads the libraries of the corner in CORNERS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MRE_FLOW_SCRIPTS)/clock_arrivals.tcl
load_design $::env(MRE_CLOCK_STAGE).odb $::env(MRE_CLOCK_STAGE).sdc
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "clock_report.tcl: one corner a session, CORNERS is '$corner'" }

# PARASITICS
# The tree stage uses the clock wire estimate that the tree was built with (clock_wire_rc.tcl), and
# global route its own routes.
set spef $::env(RESULTS_DIR)/6_final.spef
source $::env(LAYER_PARASITICS_FILE)
if {$::env(MRE_CLOCK_STAGE) eq "6_final" && [file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {$::env(MRE_CLOCK_STAGE) eq "5_1_grt"} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  source $::env(MRE_FLOW_SCRIPTS)/clock_wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires at the M5 and M6 mean"
}
set_propagated_clock [all_clocks]
update_arrivals

# TARGETS (ps)
set skew_limit 40.0
set insertion_limit 350.0
set lite_window 30.0
set macro_lead_min 30.0
set macro_lead_max 70.0

set misses {}
proc check {name value ok} {
  global misses
  puts [format "%-28s %8.1f ps  %s" $name $value [expr {$ok ? "met" : "MISSED"}]]
  if {!$ok} { lappend misses $name }
}

puts "clock report: $::env(MRE_CLOCK_STAGE) at corner $corner, $parasitics"

# FLOPS
# Insertion counts from the clock pin, after the driver that the SDC puts on the port.
foreach clock {clk lite_clk} {
  set port_arrival [pin_arrival_ps [sta::find_pin $clock]]
  if {$port_arrival eq ""} { error "clock_report.tcl: no arrival at the port $clock" }
  set arrivals {}
  set pin_arrivals {}
  foreach pin [clock_flop_pins $clock] {
    set arrival [pin_arrival_ps $pin]
    if {$arrival eq ""} { error "clock_report.tcl: no arrival at [get_full_name $pin]" }
    lappend arrivals $arrival
    lappend pin_arrivals [list $arrival $pin]
  }
  dict set late_pins $clock [lrange [lsort -real -decreasing -index 0 $pin_arrivals] 0 4]
  set arrivals [lsort -real [lmap arrival $arrivals {expr {$arrival - $port_arrival}}]]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  dict set ports $clock $port_arrival
  puts [format "%-8s %6d flops, insertion earliest %.1f mean %.1f latest %.1f ps" \
    $clock [llength $arrivals] $earliest $mean $latest]
  check "$clock skew" [expr {$latest - $earliest}] [expr {$latest - $earliest <= $skew_limit}]
  if {$corner eq "slow"} {
    check "$clock insertion" $latest [expr {$latest <= $insertion_limit}]
  }
}
# LATEST FLOPS
# The five latest flops of each clock with their clock pin's slew and the leaf that drives them,
# so that a skew or slew miss names its leaves.
foreach clock {clk lite_clk} {
  foreach entry [dict get $late_pins $clock] {
    lassign $entry arrival pin
    set db_pin [sta::sta_to_db_pin $pin]
    set net [$db_pin getNet]
    set driver "none"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      } else {
        incr loads
      }
    }
    puts [format "%-8s late flop %8.1f ps, slew %6.1f ps: %s, leaf %s with %d loads, driven by %s" \
      $clock [expr {$arrival - [dict get $ports $clock]}] [get_property $pin slew_max] \
      [get_full_name $pin] [$net getName] $loads $driver]
  }
}

set lite_difference [expr {[dict get $means lite_clk] - [dict get $means clk]}]
check "lite_clk - clk insertion" $lite_difference [expr {abs($lite_difference) <= $lite_window}]

# SRAM CLOCKS
# The lead window holds at SS, where the plan sets it; at FF the lead shrinks, and it is printed only.
set block [ord::get_db_block]
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [pin_arrival_ps [sta::find_pin "[$inst getName]/clk"]]
  if {$arrival eq ""} { error "clock_report.tcl: no clock at [$inst getName]/clk" }
  lappend leads [expr {[dict get $means clk] - ($arrival - [dict get $ports clk])}]
}
if {[llength $leads] != 18} { error "clock_report.tcl: [llength $leads] macros, the plan has 18" }
set leads [lsort -real $leads]
puts [format "macro clock lead on the clk flops' mean: least %.1f, most %.1f ps (18 macros)" \
  [lindex $leads 0] [lindex $leads end]]
if {$corner eq "slow"} {
  check "macro lead, least" [lindex $leads 0] [expr {[lindex $leads 0] >= $macro_lead_min}]
  check "macro lead, most" [lindex $leads end] [expr {[lindex $leads end] <= $macro_lead_max}]
}

if {[llength $misses] > 0} {
  puts "clock report: MISSED [join $misses {, }]"
  exit 1
}
puts "clock report: all targets met"
