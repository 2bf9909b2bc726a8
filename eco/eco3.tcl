# Revision C, the invalidate-done interrupt and its own ID (eco/inv_done.patch), as a metal-only
# edit of revision B's routed database. Run by 'make eco3-global' in the flow variant eco3: reads
# 6_eco_in.odb, ends after the incremental global route and writes 6_eco_global.odb. Names ending
# in _n carry a complement.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MRE_ECO_SCRIPTS)/eco_edit.tcl
source $::env(MRE_ECO_SCRIPTS)/eco_metal.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
eco_begin eco3

# REGISTERS THE CHANGE READS
# Each drain's held busy is what its register reads; its D pin carries the next state, so the
# fall is decoded in the cycle before busy reads 0, as the RTL's busy & ~busy_next.
set busy_n [dict create]
set busy_next [dict create]
foreach kind {src dst gnt} {
  set flop [eco_register u_csr.${kind}_inv_held_busy]
  dict set busy_n $kind [eco_net $flop QN]
  dict set busy_next $kind [eco_net $flop D]
}
set data2_n [eco_net [eco_register "u_csr.u_axil.write_data\[2\]"] QN]
set read_addr2_n [eco_net [eco_register "u_csr.read_addr\[2\]"] QN]
set read_addr4_n [eco_net [eco_register "u_csr.read_addr\[4\]"] QN]
set read_valid_n [eco_net [eco_register u_csr.read_valid] QN]
set nt_irq [eco_register nt_irq]
set read_data1 [eco_register "csr_rdata\[1\]"]
set read_data2 [eco_register "csr_rdata\[2\]"]

# Revision B's decode of the register block's writes and reads, kept by its edit under these names.
set write_valid [eco_named_net eco2_write_valid]
set write_status_n [eco_named_net eco2_status_clear_n]
set write_enable_n [eco_named_net eco2_enable_write_n]
set read_irq_word [eco_named_net eco2_read_irq_word]
set read_zero [eco_named_net eco2_read_zero]
set read_addr2 [eco_named_net eco2_read_addr2]
set regs_reset_n [eco_named_net eco2_regs_reset_n]

set drain_point [eco_location [eco_register u_csr.dst_inv_held_busy]]
set write_point [eco_location [eco_register u_csr.u_axil.w_held]]

# NEW REGISTERS
# All five are spare flops on clk leaves. The status and event flops stand by the drains,
# because the fall is decoded from their D nets late in the cycle; the others by the register
# block's write decode.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set status [eco_spare_flop [eco_synthesis_name $netlist u_csr.irq_inv_done_status] $drain_point]
set event_seen [eco_spare_flop [eco_synthesis_name $netlist u_csr.inv_done_event_seen] $drain_point]
set armed [eco_spare_flop [eco_synthesis_name $netlist u_csr.inv_done_clear_armed] $write_point]
set enable [eco_spare_flop [eco_synthesis_name $netlist u_csr.irq_inv_done_enable] $write_point]
set seen [eco_spare_flop [eco_synthesis_name $netlist u_csr.write_seen] $write_point]
set status_n [eco_net $status QN]
set event_seen_n [eco_net $event_seen QN]
set armed_n [eco_net $armed QN]
set enable_n [eco_net $enable QN]
set seen_n [eco_net $seen QN]

# WRITE SEEN
# write_valid lasts one lite_clk cycle, two of clk; seen is 1 in the second, which ends at the
# lite_clk edge where bits 0 and 1 take the write.
eco_data $seen $write_valid

# BUSY FALL
# fall_src | fall_dst comes straight from the D nets, one gate from the critical drain paths.
set fall_src_dst [eco_spare_gate fall_src_dst OAI22x1_ASAP7_75t_R \
  A1 [dict get $busy_n src] A2 [dict get $busy_next src] B1 [dict get $busy_n dst] B2 [dict get $busy_next dst]]
set fall_gnt [eco_spare_gate fall_gnt NOR2x1_ASAP7_75t_R A [dict get $busy_n gnt] B [dict get $busy_next gnt]]
eco_data $event_seen [eco_spare_gate fall_any OR2x2_ASAP7_75t_R A $fall_src_dst B $fall_gnt]

# CLEAR
# A write that clears bit 2 is decoded in its first clk cycle and armed for the second. The
# clear acts then, at the lite_clk edge, unless busy fell at the end of the first.
set write_status_2 [eco_spare_gate status_write_2 NOR2x1_ASAP7_75t_R A $write_status_n B $data2_n]
eco_data $armed [eco_spare_gate status_write_first AND2x2_ASAP7_75t_R A $write_status_2 B $seen_n]
set armed_pos [eco_spare_gate clear_armed INVx2_ASAP7_75t_R A $armed_n]
set clear [eco_spare_gate status_clear AND2x2_ASAP7_75t_R A $armed_pos B $event_seen_n]

# IRQ_STATUS.INV_DONE
# fall_gnt | (status & ~clear) from the second OAI22; a fall wins over the clear.
set fall_gnt_kept [eco_spare_gate fall_gnt_kept OAI22x1_ASAP7_75t_R \
  A1 [dict get $busy_n gnt] A2 [dict get $busy_next gnt] B1 $status_n B2 $clear]
set next_n [eco_spare_gate status_next_n NOR2x1_ASAP7_75t_R A $fall_src_dst B $fall_gnt_kept]
set reset_drains [eco_reset $drain_point]
eco_data $status [eco_spare_gate status_next NOR2x1_ASAP7_75t_R A $reset_drains B $next_n]

# IRQ_ENABLE.INV_DONE
# Loaded in the second clk cycle of the write, with bits 0 and 1.
set write_enable_2 [eco_spare_gate enable_write_2 NOR2x1_ASAP7_75t_R A $write_enable_n B $seen_n]
set write_enable_2_n [eco_spare_gate enable_write_2_n INVx2_ASAP7_75t_R A $write_enable_2]
set enable_next [eco_spare_gate enable_next AOI22x1_ASAP7_75t_R \
  A1 $write_enable_2 A2 $data2_n B1 $write_enable_2_n B2 $enable_n]
eco_data $enable [eco_spare_gate enable_reset AND2x2_ASAP7_75t_R A $regs_reset_n B $enable_next]

# READ DATA BIT 2
# Both registers read 0 in bit 2 before the change, so their bits join the old next state by an OR.
set flag [eco_spare_gate read_flag AOI22x1_ASAP7_75t_R A1 $read_addr2_n A2 $status_n B1 $read_addr2 B2 $enable_n]
set flag_read [eco_spare_gate read_flag_word AND2x2_ASAP7_75t_R A $read_irq_word B $flag]
# The flags are clk registers and csr_rdata a lite_clk one, whose tree arrives later: two spare
# buffers hold the read path off the capture edge at FF.
set flag_delayed [eco_spare_gate read_flag_delay_1 BUFx4_ASAP7_75t_R A $flag_read]
set flag_delayed [eco_spare_gate read_flag_delay_2 BUFx4_ASAP7_75t_R A $flag_delayed]
eco_data $read_data2 [eco_spare_gate read_data2 OR2x2_ASAP7_75t_R A [eco_net $read_data2 D] B $flag_delayed]

# ID VERSION
# Revision C's ID differs from the earlier 0x4D524501 in bit 1 alone: a read of word 0 sets it.
set low_zero [eco_spare_gate id_addr_4_2 AND2x2_ASAP7_75t_R A $read_addr4_n B $read_addr2_n]
set id_word_n [eco_spare_gate id_word_n NAND2x1_ASAP7_75t_R A $read_zero B $low_zero]
set id_read [eco_spare_gate id_read NOR2x1_ASAP7_75t_R A $read_valid_n B $id_word_n]
eco_data $read_data1 [eco_spare_gate read_data1 OR2x2_ASAP7_75t_R A [eco_net $read_data1 D] B $id_read]

# INTERRUPT PIN
set reset_irq [eco_reset [eco_location $nt_irq]]
set both_n [eco_spare_gate irq_both_n OR2x2_ASAP7_75t_R A $status_n B $enable_n]
set inv_done_irq [eco_spare_gate irq_inv_done NOR2x1_ASAP7_75t_R A $reset_irq B $both_n]
eco_data $nt_irq [eco_spare_gate irq_next OR2x2_ASAP7_75t_R A [eco_net $nt_irq D] B $inv_done_irq]

# SCAN
# The used spare flops join the shortest clk chains, one to a chain, by metal, so that the chains
# stay within one flop of each other.
eco_metal_scan_insert [list $status $event_seen $armed $enable $seen]

# JUDGEMENT AND FINISH
set endpoints {}
foreach flop [list $status $event_seen $armed $enable $seen $nt_irq $read_data1 $read_data2] { lappend endpoints [$flop getName]/D }
eco_metal_judge $::env(MRE_ECO_SPEF_DIR) $endpoints
eco_metal_finish $::env(RESULTS_DIR)/6_eco_global.odb
