# ==============================================================================
# eco1_paths.tcl : worst slack of the ECO's own paths
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
read_db $::env(PATHS_DB)
set timing_corners [list $::env(PATHS_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set flag       spare_10_flop0
set rdata_7    {u_regs.reg_rdata\[7\]$_SDFFE_PP0P_}
set rdata_8    {u_regs.reg_rdata\[8\]$_SDFFE_PP0P_}
set rdata_9    {u_regs.reg_rdata\[9\]$_SDFFE_PP0P_}
set chain_from {u_fwd.u_sum.group_re\[0\]\[12\]$_DFF_P_}
set chain_to   {u_fwd.u_sum.group_re\[0\]\[14\]$_DFF_P_}

proc pin {inst name} {
  set found [get_pins -quiet "$inst/$name"]
  if {[llength $found] != 1} {
    error "ECO paths: no pin $inst/$name"
  }
  return $found
}

# name, options of find_timing_paths
set paths [list \
  [list "detection to flag"   [list -to [pin $flag D] -through [get_nets eco1_clip]]] \
  [list "clearing write to flag" [list -to [pin $flag D] -through [get_nets eco1_out_clip_clear]]] \
  [list "flag to flag"        [list -from [pin $flag CLK] -to [pin $flag D]]] \
  [list "reset to flag"       [list -to [pin $flag D] -through [pin spare_11_gate0_3 A]]] \
  [list "flag to STATUS read" [list -from [pin $flag CLK] -to [pin $rdata_7 D]]] \
  [list "STATUS read decode"  [list -to [pin $rdata_7 D] -through [get_nets eco1_read_status_n]]] \
  [list "ID read to bit 8"    [list -to [pin $rdata_8 D] -through [get_nets eco1_id_left]]] \
  [list "ID read to bit 9"    [list -to [pin $rdata_9 D] -through [get_nets eco1_id_left]]] \
  [list "chain into flag"     [list -from [pin $chain_from CLK] -to [pin $flag SI]]] \
  [list "chain out of flag"   [list -from [pin $flag CLK] -to [pin $chain_to SI]]] \
]

set out [open $::env(PATHS_REPORT) w]
puts $out [format "%-24s %-6s %-6s %10s %10s" path mode corner "setup ps" "hold ps"]
foreach entry $paths {
  lassign $entry name options
  set row [format "%-24s %-6s %-6s" $name $::env(PATHS_MODE) $::env(PATHS_CORNER)]
  foreach delay {max min} {
    set found [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
    if {[llength $found] == 0} {
      append row [format " %10s" none]
    } else {
      append row [format " %10.1f" [get_property [lindex $found 0] slack]]
    }
  }
  puts $out $row
}
close $out
