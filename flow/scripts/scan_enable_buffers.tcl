# repair_design leaves a net under case analysis unbuffered, and scan_en reaches every scan flop
# and clock gate. Its case analysis is lifted for the buffering stage, so that the net meets the
# slew and capacitance limits; later stages read the SDC again.
unset_case_analysis [get_ports scan_en]
