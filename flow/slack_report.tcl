# ==============================================================================
# slack_report.tcl : setup and hold slack of a stage at one corner
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
read_db $::env(SLACK_DB)
set timing_corners [list $::env(SLACK_CORNER)]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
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
# Cells and area
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used_area 0.0
set cells 0
set physical 0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || $name eq $tap_master} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr by_vt($vt)
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set summary [open $::env(SLACK_REPORT) w]
puts $summary [format "%-22s %12s" "constraints" [file tail $::env(SLACK_SDC)]]
puts $summary [format "%-22s %12s" "corner" $::env(SLACK_CORNER)]
puts $summary [format "%-22s %12s" "wires" [expr {$routed ? "extracted" : "estimated"}]]
puts $summary [format "%-22s %12.1f ps" "setup WNS" [sta::worst_slack -max]]
puts $summary [format "%-22s %12.1f ps" "setup TNS" [sta::total_negative_slack -max]]
puts $summary [format "%-22s %12.1f ps" "hold WNS" [sta::worst_slack -min]]
puts $summary [format "%-22s %12.1f ps" "hold TNS" [sta::total_negative_slack -min]]
puts $summary [format "%-22s %12d" "cells" $cells]
puts $summary [format "%-22s %12d" "fill and decap" $physical]
puts $summary [format "%-22s %12.1f %%" "utilization" [expr {100.0 * $used_area / $core_area}]]
foreach vt {L R SL} {
  puts $summary [format "%-22s %12.1f %%" "cells of Vt $vt" [expr {100.0 * $by_vt($vt) / $cells}]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  > [file rootname $::env(SLACK_REPORT)]_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > [file rootname $::env(SLACK_REPORT)]_hold.txt
