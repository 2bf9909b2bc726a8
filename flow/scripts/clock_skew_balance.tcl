# Leaf delay balancing for clk, sourced by cts_post.tcl ahead of the SRAM clocks.
# The tree builder balances the 232 clock gates' subtrees against the register tree only coarsely,
# and the flops' arrivals spread over about 86 ps at SS. A buffer is put at the head of each leaf
# net whose flops come early, so that every leaf ends within the skew goal of the latest one.
# Leaves that drive a clock gate or a buffer are left alone, since a buffer there would also
# delay the subtree behind it.
set skew_goal_ps 35.0
set skew_buffer BUFx4_ASAP7_75t_SL
set skew_rounds 4

# Leaf nets of clk: nets whose loads are flops' clock pins and the tree builder's dummy loads
# (cells whose output drives nothing), with the flops' pins.
proc clock_leaf_nets {port} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[clock_root $inst] ne $port} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] [sta::find_pin "[$inst getName]/CLK"]
  }
  set flop_only [dict create]
  dict for {name pins} $leaves {
    set net [[ord::get_db_block] findNet $name]
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] eq "NULL"} continue
      incr others
    }
    if {$others == 0} { dict set flop_only $name $pins }
  }
  return $flop_only
}

set skew_inserted 0
for {set round 0} {$round < $skew_rounds} {incr round} {
  update_arrivals
  set leaves [clock_leaf_nets clk]
  set round_latest 0.0
  set earliest 1e9
  foreach pin [clock_flop_pins clk] {
    set arrival [pin_arrival_ps $pin]
    set round_latest [expr {max($round_latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  # The goal counts from the first round's latest flop: a buffer that overshoots it must not
  # send the later rounds chasing it (they did on the cts-1 copy).
  if {$round == 0} { set latest $round_latest }
  set early_flops 0
  foreach pin [clock_flop_pins clk] { if {[pin_arrival_ps $pin] < $latest - $skew_goal_ps} { incr early_flops } }
  puts [format "clock_skew_balance.tcl: round %d, clk flops from %.1f to %.1f ps, %d early, %d leaves" \
    $round $earliest $round_latest $early_flops [dict size $leaves]]
  # Arrivals first, edits after: each edit sends the timer back to work.
  # Each buffer stands at the centre of its flops, so that the long wire from the old driver
  # carries one input pin and the flops keep short wires. At the old driver, the last buffer of
  # two in series drove 11 flops with a 118.6 ps slew (run grt-3).
  set early_nets {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name pins} $leaves {
    set leaf_earliest 1e9
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set leaf_earliest [expr {min($leaf_earliest, [pin_arrival_ps $pin])}]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$leaf_earliest < $latest - $skew_goal_ps} {
      lappend early_nets [list $name [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    }
  }
  set inserted 0
  foreach entry $early_nets {
    lassign $entry name centre_x centre_y
    insert_buffer -buffer_cell $skew_buffer -net [get_nets $name] -location [list $centre_x $centre_y] \
      -buffer_name clk_skew_${round}_$skew_inserted -net_name clk_skew_net_${round}_$skew_inserted
    incr inserted
    incr skew_inserted
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
puts "clock_skew_balance.tcl: $skew_inserted leaf delay buffers"
detailed_placement
estimate_parasitics -placement
update_arrivals
