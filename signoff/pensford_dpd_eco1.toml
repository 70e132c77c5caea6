# ------------------------------------------------------------------
# pensford_dpd_eco1.toml : sign-off of the release 1.2 metal-only ECO
# ------------------------------------------------------------------
include = "signoff/pensford_dpd_eco1.limits.toml"
name    = "pensford_dpd_eco1"
design  = "build/eco1/src/design.json"

# The changed points must be proved against the RTL, not left to random
# cycles. At the default time-out the rtl check leaves reg_rdata[9] undecided,
# as in release 1.1; four times as long proves it.
patience = 4

# -D layout=build/pnr puts the 1.1 layout against the patched RTL
[vars]
layout = "build/eco1/pnr"

[files]
synth = "build/eco1/synth/pensford_dpd.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------
# Frozen layout of release 1.1
# ------------------------------------------------------------------
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "The base masks and the upper metal of release 1.1 are made: the change uses spare cells, wired on M2 to M5 alone."

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
# ECO goals
# ------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO script lists the 52 nets whose pins it changes, in its nets report
[[goal]]
figure = "nets_rerouted"
max    = 52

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
