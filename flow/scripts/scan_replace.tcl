# Scan flops and clock gate test enables, after the floorplan (POST_FLOORPLAN_TCL).
# The flow's scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive and Vt.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# FLIP-FLOPS
set replaced 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt]} continue
  set name [$flop getName]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

# CLOCK GATES
# Synthesis tied SE low. In shift, scan_en opens every gate.
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set test_enable [$gate findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
global_connect
utl::info FLW 900 "Scan: $replaced flops replaced by SDFH, $gates clock gates on scan_en."
