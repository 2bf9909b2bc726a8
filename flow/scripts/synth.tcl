# Synthesis of the elaborated design to ASAP7 cells, with inferred clock gates.
# ORFS reads the SystemVerilog through read_slang into 1_1_yosys_canonicalize.rtlil first.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER ARRAYS
# read_slang makes each unpacked register array a memory. Mapped here, each word becomes flops named
# after the array and its index (waiter_tag[1]), as the RTL check names them. Left to synth,
# memory_share and opt_mem_widen first join the words of a loop's write ports (16 words of 7 bits
# become 2 of 56), so waiter_tag[1][0] would hold bit 0 of word 8.
# Tcl's own proc hides the Yosys pass of that name.
yosys proc
memory_collect
memory_map

# GENERIC LOGIC
# Without ABC here and without the adder map, the one ABC run below maps every cone for delay.
synth -top $::env(DESIGN_NAME) -flatten -noabc
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# One gate per enable that holds at least 32 flops. SE is tied low here and joined to scan_en after placement.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 32

# FLIP-FLOPS
# Registers take the name of the signal they hold, so the equivalence check can pair them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# COMBINATIONAL CELLS
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
