# ------------------------------------------------------------------
# crossings.tcl : bounds on the clk and apb_pclk crossings
# ------------------------------------------------------------------

# The two clocks have no phase relation. Each crossing is bounded at one
# period of its destination clock, with clock latency ignored, to make it
# settle before the second synchronizer stage (or the register that the
# synchronized toggle enables) samples it. Its hold check is removed
# because the synchronizer or the handshake absorbs any overlap.

set link u_apb.u_cdc

# ==================================================================
# apb_pclk to clk
# ==================================================================

# Request toggle, APB reset state and the core reset round trip
set core_sync_inputs [get_pins [list \
    $link.u_req_sync.meta*/D \
    $link.u_apb_rst_core.meta*/D \
    $link.u_core_rst_back.meta*/D]]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to $core_sync_inputs
# No hold check into a first synchronizer stage
set_false_path -hold -from [get_clocks apb_pclk] -to $core_sync_inputs

# Direction, address and write data, held from launch to acknowledge
set held_request [get_cells [list $link.hold_we* $link.hold_addr* $link.hold_wdata*]]
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
# No hold check, as the core samples them after the synchronized toggle
set_false_path -hold -from $held_request -to [get_clocks clk]

# ==================================================================
# clk to apb_pclk
# ==================================================================

# Acknowledge toggle, core reset state and the APB reset round trip
set apb_sync_inputs [get_pins [list \
    $link.u_ack_sync.meta*/D \
    $link.u_core_rst_apb.meta*/D \
    $link.u_apb_rst_back.meta*/D]]
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_inputs
# No hold check into a first synchronizer stage
set_false_path -hold -from [get_clocks clk] -to $apb_sync_inputs

# Read data and error, held from acknowledge to the next request
set held_reply [get_cells [list $link.reply_rdata* $link.reply_err*]]
set_max_delay $apb_period -ignore_clock_latency -from $held_reply -to [get_clocks apb_pclk]
# No hold check, as APB samples them after the synchronized acknowledge
set_false_path -hold -from $held_reply -to [get_clocks apb_pclk]
