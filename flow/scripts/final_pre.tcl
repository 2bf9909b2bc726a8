# The platform gives M8 and M9 no resistance, and the drop analysis of the final report stops on
# them (PSM-0021). These are the extraction rules' values, in the units of the platform's setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY PINS
# The final report's global_connect skips dont_touch cells: the spare gates and the port buffers.
# Their flag is lifted around an own global_connect, so that every cell reaches VDD and VSS; the
# port buffers added after the tree had no supply net at global route (run grt-5).
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
global_connect
foreach inst $kept_cells { $inst setDoNotTouch 1 }
puts "final_pre.tcl: [llength $kept_cells] dont_touch cells joined to the supplies"
