# Bad input for the floorplan check: a copy of a database with every standard cell swapped to its
# SLVT twin, so that the SLVT share reads 100% and the check must fail.
# Usage: MRE_ODB=IN MRE_BAD_ODB=OUT openroad -no_init -exit tests/cases/floorplan_all_slvt.tcl
read_db $::env(MRE_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "floorplan_all_slvt: $swapped cells swapped to SLVT"
write_db $::env(MRE_BAD_ODB)
