# ------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]

# ==================================================================
# Clocks
# ==================================================================

# Both clocks come from the tester in shift
set core_period 10000
set apb_period  10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# Twice the margin on the SRAM macros, which have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ==================================================================
# Mode
# ==================================================================

# scan_en is not held: it is an input timed against clk (below), so that
# both inputs of every scan mux are timed at the tester period, shift and
# capture, with the gating checks at the clock gates' test enables. It has
# no reference on apb_pclk: an input delay launches to every sink, and a
# second one would put a same-edge hold check from apb_pclk on each clk SE
# pin. The apb_pclk sinks of chain 15 are timed from the clk reference.
#
# test_mode is set once for a whole test session and does not change while
# the clocks run, so it is held at its test value: the reset synchronizers
# are bypassed and the resets follow their pins.
set_case_analysis 1 [get_ports test_mode]

# ==================================================================
# Port environment
# ==================================================================

source [file join $constraints_dir ports.tcl]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]

# ==================================================================
# clk pins
# ==================================================================

# Streams, core reset, scan_en, test_mode and chains 0 to 14
set core_inputs  [get_ports [list fwd_in_* fb_in_* rst_n scan_en test_mode {*}$core_scan_in]]
set core_outputs [get_ports [list fwd_out_* {*}$core_scan_out]]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ==================================================================
# apb_pclk pins
# ==================================================================

# APB, APB reset and chain 15
set apb_inputs  [get_ports [list apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_presetn {*}$apb_scan_in]]
set apb_outputs [get_ports [list apb_prdata* apb_pready apb_pslverr {*}$apb_scan_out]]
set_input_delay  {*}$apb_outside -max 3000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ==================================================================
# Clock crossings
# ==================================================================

# The tester clocks are taken as unrelated, as in functional mode, so the
# crossings keep their bounds at one 10 ns period
source [file join $constraints_dir crossings.tcl]
