# Scan shift mode: the tester drives both clocks at 100 MHz. Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 8 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 8 -from [get_clocks lite_clk] -to [get_clocks clk]

# SHIFT
# The tester holds scan_en at 1 for the whole shift: every flop takes its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# DERATES
source flow/constraints/mre_derate.sdc

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester drives and strobes every port 4 ns from the clock edge.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Chain 15 and the AXI4-Lite ports are on lite_clk, every other port on clk.
set clk_chain_ends {}
for {set chain 0} {$chain < 15} {incr chain} { lappend clk_chain_ends "scan_in\[$chain\]" "scan_out\[$chain\]" }
set clk_patterns [concat axr_* axw_* db_* nt_* rst_n scan_en $clk_chain_ends]
set lite_patterns {csr_* scan_in[15] scan_out[15]}

set_input_delay {*}$clk_outside -min 0 [get_ports -filter "direction == input" $clk_patterns]
set_input_delay {*}$clk_outside -max 4000 [get_ports -filter "direction == input" $clk_patterns]
set_output_delay {*}$clk_outside -min 0 [get_ports -filter "direction == output" $clk_patterns]
set_output_delay {*}$clk_outside -max 4000 [get_ports -filter "direction == output" $clk_patterns]
set_input_delay {*}$lite_outside -min 0 [get_ports -filter "direction == input" $lite_patterns]
set_input_delay {*}$lite_outside -max 4000 [get_ports -filter "direction == input" $lite_patterns]
set_output_delay {*}$lite_outside -min 0 [get_ports -filter "direction == output" $lite_patterns]
set_output_delay {*}$lite_outside -max 4000 [get_ports -filter "direction == output" $lite_patterns]
