# Derates of every mode, sourced by each mode's SDC.

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view.
foreach macro {fakeram7_64x256 fakeram7_256x34 fakeram7_256x32 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
