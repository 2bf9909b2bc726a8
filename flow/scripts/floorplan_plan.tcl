# Macro places of the first-cut floorplan, in um from the core's lower-left corner.
# Sourced by macros.tcl, pins.tcl and the floorplan check. Macro pins lie on the left edge, so
# MY faces them east and R0 faces them west. Two macros back to back stand 2 um apart.

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach master {fakeram7_64x256 fakeram7_256x34 fakeram7_256x32 fakeram_256x64} {
  set width($master) [expr {[[$db findMaster $master] getWidth] / double($dbu)}]
  set height($master) [expr {[[$db findMaster $master] getHeight] / double($dbu)}]
}
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

set back_gap 2.0
set staging_channel 30.0
set grant_channel 20.0
set north_channel 24.0

# {unit/sram {x y orientation}}
set macro_plan [dict create]

# SOUTH BAND
# West to east: producer walk cache, the 2 x 2 staging block (bank 0 west, bank 1 east,
# low half below), the grant cache pair facing its channel, the consumer walk cache above gc1.
# The logic regions west and east of these macros are equal.
set south_span [expr {3 * $width(fakeram_256x64) + 2 * $width(fakeram7_64x256) + 2 * $back_gap + $staging_channel + $grant_channel}]
set x [expr {($core_width - $south_span) / 2}]
dict set macro_plan u_tu_src/wc [list $x 0 R0]
set x [expr {$x + $width(fakeram_256x64) + $back_gap}]
set stack [expr {$height(fakeram7_64x256) + 2.16}]
dict set macro_plan u_pm/stg_b0_lo [list $x 0 MY]
dict set macro_plan u_pm/stg_b0_hi [list $x $stack MY]
set x [expr {$x + $width(fakeram7_64x256) + $staging_channel}]
dict set macro_plan u_pm/stg_b1_lo [list $x 0 R0]
dict set macro_plan u_pm/stg_b1_hi [list $x $stack R0]
set x [expr {$x + $width(fakeram7_64x256) + $back_gap}]
dict set macro_plan u_gnt/gc0 [list $x 0 MY]
set x [expr {$x + $width(fakeram_256x64) + $grant_channel}]
dict set macro_plan u_gnt/gc1 [list $x 0 R0]
dict set macro_plan u_tu_dst/wc [list $x [expr {$height(fakeram_256x64) + 2.16}] R0]
set south_band_top [expr {2 * $height(fakeram7_64x256) + 2.16}]

# NORTH BAND
# Each translation unit: tags facing one channel, data facing the next. ROB and context
# in the centre, then the gap for the north pins, then the consumer's four macros.
set tag_y [expr {$core_height - $height(fakeram7_256x34)}]
set wide_y [expr {$core_height - $height(fakeram7_64x256)}]
proc plan_translation_unit {unit x} {
  upvar macro_plan macro_plan width width back_gap back_gap north_channel north_channel tag_y tag_y
  dict set macro_plan $unit/tag0 [list $x $tag_y MY]
  set x [expr {$x + $width(fakeram7_256x34) + $north_channel}]
  dict set macro_plan $unit/tag1 [list $x $tag_y R0]
  set x [expr {$x + $width(fakeram7_256x34) + $back_gap}]
  dict set macro_plan $unit/dat0 [list $x $tag_y MY]
  set x [expr {$x + $width(fakeram7_256x32) + $north_channel}]
  dict set macro_plan $unit/dat1 [list $x $tag_y R0]
  return [expr {$x + $width(fakeram7_256x32)}]
}
set unit_width [expr {2 * $width(fakeram7_256x34) + 2 * $width(fakeram7_256x32) + 2 * $north_channel + $back_gap}]

set x [plan_translation_unit u_tu_src 0]
set x [expr {$x + $back_gap}]
dict set macro_plan u_rob/rob [list $x $wide_y MY]
set x [expr {$x + $width(fakeram7_64x256) + $north_channel}]
dict set macro_plan u_rfe/ctx [list $x $wide_y R0]
set pin_gap_from [expr {$x + $width(fakeram7_64x256)}]
set pin_gap_to [expr {$core_width - $unit_width}]
plan_translation_unit u_tu_dst $pin_gap_to
