# ==============================================================================
# clock_report.tcl : clk insertion delay and skew at one corner
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
read_db $::env(CLOCK_DB)
set timing_corners [list $::env(CLOCK_CORNER)]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Derates are taken off, so the figures are those of the tree alone
unset_timing_derate

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Latency at register and SRAM clock pins
# ------------------------------------------------------------------------------

set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew      [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]

with_output_to_variable text {report_clock_latency -clock clk -digits 2}
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> earliest latest]} {
  error "no rise latency of clk in the report:\n$text"
}
set insertion $latest
set skew [expr {$latest - $earliest}]

set summary [open $::env(CLOCK_REPORT) w]
puts $summary [format "%-22s %10s" "corner" $::env(CLOCK_CORNER)]
puts $summary [format "%-22s %10s" "wires" [expr {$routed ? "extracted" : "estimated"}]]
puts $summary [format "%-22s %10.1f ps" "earliest arrival" $earliest]
puts $summary [format "%-22s %10.1f ps   limit %.0f" "insertion delay" $insertion $max_insertion]
puts $summary [format "%-22s %10.1f ps   limit %.0f" "skew" $skew $max_skew]
puts $summary ""
puts $summary $text
close $summary

set faults {}
if {$insertion > $max_insertion} {
  lappend faults "insertion delay [format %.1f $insertion] ps over $max_insertion"
}
if {$skew > $max_skew} {
  lappend faults "skew [format %.1f $skew] ps over $max_skew"
}
if {[llength $faults]} {
  error "clk at $::env(CLOCK_CORNER): [join $faults {, }]"
}
