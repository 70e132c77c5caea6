# ------------------------------------------------------------------
# func.sdc : functional mode constraints
# ------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]

# ==================================================================
# Clocks
# ==================================================================

# The 1.0 GHz grade; the 1.2 GHz grade's constraints set grade_core_period
# and read this file
set core_period 1000
if {[info exists grade_core_period]} {
  set core_period $grade_core_period
}
set apb_period  5000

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

# Scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

# ==================================================================
# Port environment
# ==================================================================

source [file join $constraints_dir ports.tcl]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]

# ==================================================================
# clk interfaces
# ==================================================================

# Forward and feedback streams
set_input_delay  {*}$core_outside -max 450 [get_ports fwd_in_*]
set_input_delay  {*}$core_outside -min 0   [get_ports fwd_in_*]
set_input_delay  {*}$core_outside -max 550 [get_ports fb_in_*]
set_input_delay  {*}$core_outside -min 0   [get_ports fb_in_*]
set_output_delay {*}$core_outside -max 500 [get_ports fwd_out_*]
set_output_delay {*}$core_outside -min 0   [get_ports fwd_out_*]

# Test pins and chains 0 to 14
set core_test_inputs  [get_ports [list scan_en test_mode {*}$core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max 500 $core_test_inputs
set_input_delay  {*}$core_outside -min 0   $core_test_inputs
set_output_delay {*}$core_outside -max 500 $core_test_outputs
set_output_delay {*}$core_outside -min 0   $core_test_outputs

# ==================================================================
# apb_pclk interfaces
# ==================================================================

# APB3 slave
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 2500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Chain 15
set_input_delay  {*}$apb_outside -max 500 [get_ports $apb_scan_in]
set_input_delay  {*}$apb_outside -min 0   [get_ports $apb_scan_in]
set_output_delay {*}$apb_outside -max 500 [get_ports $apb_scan_out]
set_output_delay {*}$apb_outside -min 0   [get_ports $apb_scan_out]

# ==================================================================
# Resets
# ==================================================================

# Both resets are asynchronous and are released through their own two-flop
# synchronizers. An input delay without a clock keeps the pins untimed
# against either clock, and each path from a pin is bounded at one core
# period, the faster of the two clocks that the resets reach.
set resets [get_ports {rst_n apb_presetn}]
set_input_delay 0 $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
# The synchronizers take the release, and removal is not checked
set_false_path -hold -from $resets

# ==================================================================
# Clock crossings
# ==================================================================

source [file join $constraints_dir crossings.tcl]
