# Leaf delay balancing for clk, sourced by cts_post.tcl ahead of the SRAM clocks.
# The tree builder balances the 232 clock gates' subtrees against the register tree only coarsely,
# and the flops' arrivals spread over about 110 ps at SS. On each net that clocks flops, the flops
# that come early move behind a buffer of their own, so that every flop ends within the skew goal
# of the latest one. Only the early flops move: the others, and any clock gate or buffer on the same
# net, stay where they are, so a subtree behind the net is not delayed with them.
set skew_goal_ps 35.0
set skew_buffer BUFx4_ASAP7_75t_SL
set skew_rounds 6

# Nets of clk that drive flops' clock pins, each with those pins (as timer pins).
proc clock_flop_nets {port} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[clock_root $inst] ne $port} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend nets [$net getName] [sta::find_pin "[$inst getName]/CLK"]
  }
  return $nets
}

set skew_inserted 0
for {set round 0} {$round < $skew_rounds} {incr round} {
  update_arrivals
  set nets [clock_flop_nets clk]
  set round_latest 0.0
  set earliest 1e9
  dict for {name pins} $nets {
    foreach pin $pins {
      set arrival [pin_arrival_ps $pin]
      set round_latest [expr {max($round_latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  # The goal counts from the first round's latest flop: a buffer that overshoots it must not
  # send the later rounds chasing it (they did on the cts-1 copy).
  if {$round == 0} { set latest $round_latest }
  # Arrivals first, edits after: each edit sends the timer back to work.
  set early_groups {}
  set early_flops 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name pins} $nets {
    set early_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      if {[pin_arrival_ps $pin] >= $latest - $skew_goal_ps} continue
      lappend early_pins $pin
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $early_pins] == 0} continue
    incr early_flops [llength $early_pins]
    set count [llength $early_pins]
    lappend early_groups [list $name $early_pins [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }
  puts [format "clock_skew_balance.tcl: round %d, clk flops from %.1f to %.1f ps, %d early on %d of %d nets" \
    $round $earliest $round_latest $early_flops [llength $early_groups] [dict size $nets]]
  # Each buffer stands at the centre of its flops, so that the long wire from the old driver
  # carries one input pin and the flops keep short wires. At the old driver, the last buffer of
  # two in series drove 11 flops with a 118.6 ps slew (run grt-3).
  foreach group $early_groups {
    lassign $group name early_pins centre_x centre_y
    insert_buffer -buffer_cell $skew_buffer -net [get_nets $name] -load_pins $early_pins \
      -location [list $centre_x $centre_y] \
      -buffer_name clk_skew_${round}_$skew_inserted -net_name clk_skew_net_${round}_$skew_inserted
    incr skew_inserted
  }
  if {[llength $early_groups] == 0} break
  estimate_parasitics -placement
}
puts "clock_skew_balance.tcl: $skew_inserted leaf delay buffers"
detailed_placement
estimate_parasitics -placement
update_arrivals
