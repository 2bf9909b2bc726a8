# Functional mode. Times in ps, capacitances in fF.

# CLOCKS
# Both clocks come from one source with rising edges aligned at the ports, so they are timed together.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name lite_clk -period 2000 [get_ports lite_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 60 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold 8 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 8 -from [get_clocks lite_clk] -to [get_clocks clk]

# TEST MODE
# Outside shift the tester holds scan_en at 0, as the shift mode holds it at 1.
# Without this, functional timing runs scan_en to every SE pin in one cycle, a path the design never uses.
set_case_analysis 0 [get_ports scan_en]

# DERATES
source flow/constraints/mre_derate.sdc

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# West AXI4 read master and east AXI4 write master
set axi_inputs [get_ports -filter "direction == input" {axr_* axw_*}]
set axi_outputs [get_ports -filter "direction == output" {axr_* axw_*}]
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_input_delay {*}$clk_outside -max 400 $axi_inputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs
set_output_delay {*}$clk_outside -max 400 $axi_outputs

# North doorbells, notifications and interrupt
set north_inputs [get_ports -filter "direction == input" {db_* nt_*}]
set north_outputs [get_ports -filter "direction == output" {db_* nt_*}]
set_input_delay {*}$clk_outside -min 0 $north_inputs
set_input_delay {*}$clk_outside -max 550 $north_inputs
set_output_delay {*}$clk_outside -min 0 $north_outputs
set_output_delay {*}$clk_outside -max 550 $north_outputs

# North AXI4-Lite slave
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$lite_outside -min 0 $csr_inputs
set_input_delay {*}$lite_outside -max 900 $csr_inputs
set_output_delay {*}$lite_outside -min 0 $csr_outputs
set_output_delay {*}$lite_outside -max 900 $csr_outputs

# Reset and scan
# Chains 0 to 14 hold clk registers. Chain 15 holds the lite_clk registers, so its ends are timed on lite_clk.
set clk_chain_ends {}
for {set chain 0} {$chain < 15} {incr chain} { lappend clk_chain_ends "scan_in\[$chain\]" "scan_out\[$chain\]" }
set clk_test_inputs [get_ports -filter "direction == input" [concat rst_n scan_en $clk_chain_ends]]
set clk_test_outputs [get_ports -filter "direction == output" $clk_chain_ends]
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_input_delay {*}$clk_outside -max 550 $clk_test_inputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs
set_output_delay {*}$clk_outside -max 550 $clk_test_outputs
set_input_delay {*}$lite_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$lite_outside -max 550 [get_ports {scan_in[15]}]
set_output_delay {*}$lite_outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$lite_outside -max 550 [get_ports {scan_out[15]}]
