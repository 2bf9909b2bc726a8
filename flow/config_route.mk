# ORFS settings for the clock tree, routing and finishing of mre. Synthesis to placement come from
# config.mk, so that a change here leaves those stages as they are.
include flow/config.mk

# CLOCK TREE
# One BUFx12 tree per clock on M5 and above; the SRAM clocks come off before the tree and join it
# after (cts_pre.tcl, cts_post.tcl), and timing is repaired there with the SDC read again.
# SLVT buffers: with LVT the clk flops' mean arrival was 480 ps at SS, with SLVT 422 ps (2,839 buffers).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export MIN_CLK_ROUTING_LAYER  = M5
export PRE_CTS_TCL            = flow/scripts/cts_pre.tcl
export POST_CTS_TCL           = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# TIMING REPAIR MARGINS (ps)
# Hold keeps 10 ps over the SDC's 8 ps uncertainty, for the difference between the flow's
# extraction and sign-off's.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# Signals on M2 to M7; the grid owns M8 and M9.
# Global route repairs slew, setup and hold with its own parasitics. Without that, long signal
# wires read 300 to 380 ps of slew there and setup fell from -1.6 ps after the tree to -169.5 ps
# (run grt-4). On the frozen RTL hold repair here had stalled at -315.6 ps of TNS (run grt-2),
# behind stacked leaf buffers with 118.6 ps of slew; the leaf buffers now stand at their flops.
export SKIP_INCREMENTAL_REPAIR = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/scripts/final_pre.tcl
