# ------------------------------------------------------------------
# pensford_dpd_1200.toml : sign-off of the 1.2 GHz grade
# ------------------------------------------------------------------
include = "signoff/pensford_dpd_1200.limits.toml"
name    = "pensford_dpd_1200"
design  = "build/g1200/src/design.json"

# The grade has the release 1.6 function, whose rtl check needs four times
# the default time-out to prove reg_rdata[9], as release 1.2 did
patience = 4

# The final layout is the threshold-swapped one. The swap's own timing reads
# the parasitics of the routed layout, with -D layout=build/g1200/pnr.
[vars]
layout = "build/g1200/swap/pnr"

[files]
synth = "build/g1200/synth/pensford_dpd.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "The APB slave takes each transfer from its setup phase, and APB3 always follows a setup phase with the access phase, so PENABLE carries nothing the slave needs."

# ------------------------------------------------------------------
# Crossings and scan
# ------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.u_cdc.req_toggle"]
to       = ["u_apb.u_cdc.u_req_sync.meta"]
reason   = "The APB request toggle enters the clk domain through a two-flop dpd_sync, with the crossing's link reset as its synchronous clear."

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.u_cdc.ack_toggle"]
to       = ["u_apb.u_cdc.u_ack_sync.meta"]
reason   = "The core acknowledge toggle returns to the apb_pclk domain through a two-flop dpd_sync, with the crossing's link reset as its synchronous clear."

# Reset state exchange

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_pipe[2]", "u_apb.u_cdc.u_core_rst_apb.q"]
to     = ["u_apb.u_cdc.u_core_rst_apb.meta", "u_apb.u_cdc.u_core_rst_back.meta"]
reason = "The pipelined core reset is synchronized into apb_pclk, so that APB accesses end with PSLVERR, and is sent back to clk to release the core side of the crossing."

[[crossing]]
scheme = "synchroniser"
from   = ["apb_rst_pipe[1]", "u_apb.u_cdc.u_apb_rst_core.q"]
to     = ["u_apb.u_cdc.u_apb_rst_core.meta", "u_apb.u_cdc.u_apb_rst_back.meta"]
reason = "The APB reset state is synchronized into clk to clear the core side of the crossing, and is sent back to apb_pclk before the request toggle is released."

# Held request and reply

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.u_cdc.hold_we", "u_apb.u_cdc.hold_addr", "u_apb.u_cdc.hold_wdata"]
gated_by = ["u_apb.u_cdc.u_req_sync.q"]
reason   = "Direction, address and write data are held from the launch of the request toggle until its acknowledge, and the core samples them only after the synchronized toggle."

[[crossing]]
scheme   = "qualified"
from     = ["u_apb.u_cdc.reply_rdata", "u_apb.u_cdc.reply_err"]
gated_by = ["u_apb.u_cdc.u_ack_sync.q"]
reason   = "Read data and error are held from the acknowledge toggle until the next request, and the APB side samples them only after the synchronized acknowledge."

# Resets

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "Each reset is asserted asynchronously and released through its own dpd_reset_sync in its domain."

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "In scan, test_mode bypasses both reset synchronizers and the tester drives each reset as an input timed against its clock."

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flops are swapped for scan flops and the 16 chains stitched after placement, and the RTL ties scan_out low."
