# Clock arrivals read from the timer, and the tree's structure read from the database.
# Shared by the tree's post step and the clock report.

# The clock port behind a cell's clock input, through buffers, inverters and clock gates;
# "" where the trace meets any other cell.
proc clock_root {inst {through_gates 1}} {
  set input [clock_input $inst]
  while {$input ne "NULL"} {
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set driver_inst [$driver getInst]
    set master_name [[$driver_inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master_name]} { return "" }
    if {!$through_gates && [string match ICG* $master_name]} { return "" }
    set input [clock_input $driver_inst]
  }
  return ""
}

# The input a clock passes through: CLK of a flop or clock gate, A of a buffer or inverter.
proc clock_input {inst} {
  foreach name {CLK clk A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

# The clock port of a clock buffer, or "" when a clock gate lies between them.
proc clock_root_of_buffer {inst} {
  return [clock_root $inst 0]
}

# Clock pins (as timer pins) of the flops on one clock port.
proc clock_flop_pins {port} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[clock_root $inst] ne $port} continue
    lappend pins [sta::find_pin "[$inst getName]/CLK"]
  }
  if {[llength $pins] == 0} { error "clock_arrivals.tcl: no flops on $port" }
  return $pins
}

# The timer finds arrivals lazily; a slack report brings them up to date after an edit.
proc update_arrivals {} {
  report_worst_slack -max -digits 1
}

# Latest rising arrival at a pin in ps, or "" where the timer has none.
proc pin_arrival_ps {pin {min_max max}} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} { return "" }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

proc mean_arrival_ps {pins {min_max max}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival_ps $pin $min_max]
    if {$arrival eq ""} { error "clock_arrivals.tcl: no arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}
