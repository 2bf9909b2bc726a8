# Ahead of the tree: spare cells, then the SRAM clock pins come off clk.
# The tree builder would put the 18 macros on a macro tree of their own, clocked well before the flops;
# they are hung on the register tree after it is built (cts_post.tcl).
source [file dirname [info script]]/spare_cells.tcl
detailed_placement

set block [ord::get_db_block]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "cts_pre.tcl: [$inst getName]/clk is not on the net clk"
  }
  $pin disconnect
  incr macro_count
}
puts "cts_pre.tcl: $macro_count macro clock pins taken off clk"
