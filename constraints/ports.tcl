# ------------------------------------------------------------------
# ports.tcl : port groups, drivers and loads
# ------------------------------------------------------------------

# Drivers and loads
# The timing views are written with writing_timing_view set to 1, because
# the view writer adds the driver's delay to every arc and the top level
# would count it twice.
if {![info exists ::writing_timing_view] || !$::writing_timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Scan chains
# Chains 0 to 14 hold clk registers and chain 15 the apb_pclk registers
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set apb_scan_in  {scan_in[15]}
set apb_scan_out {scan_out[15]}
