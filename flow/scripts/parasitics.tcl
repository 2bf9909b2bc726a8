# Wire parasitics and derates for every stage after synthesis.
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree runs on M5 and above; the platform's clock estimate assumes a thinner layer.
set_wire_rc -clock -layer M5

# ORFS writes each stage's SDC without the derates, so they are applied again here.
source $::env(MRE_DERATE_SDC)
