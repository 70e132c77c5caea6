# ==============================================================================
# timing.tcl : SS setup after placement, by estimated wires
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
read_db $results/2_place.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $func_sdc
set block [ord::get_db_block]

# Derates and uncertainty come from the constraints, and clocks stay ideal
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Unit of a pin, by its first two instance levels
proc unit_of {name} {
  regsub -all {\\} $name {} name
  set levels [regexp -all -inline {(?:[^.\[]|\[[^\]]*\])+} [lindex [split $name /] 0]]
  if {[llength $levels] < 2} {
    return top
  }
  return [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set placed_area 0.0
set cells 0
array set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
}

set summary [open $reports/timing_place.txt w]
puts $summary [format "%-26s %12s" "corner" "SS 0.63 V 100 C"]
puts $summary [format "%-26s %12.1f ps" "setup WNS" [sta::worst_slack -max]]
puts $summary [format "%-26s %12.1f ps" "setup TNS" [sta::total_negative_slack -max]]
puts $summary [format "%-26s %12d" "placed cells" $cells]
puts $summary [format "%-26s %12.1f %%" "utilization" [expr {100.0 * $placed_area / $core_area}]]
foreach vt {L R SL} {
  puts $summary [format "%-26s %12.1f %%" "cells of Vt $vt" [expr {100.0 * $by_vt($vt) / $cells}]]
}

# ------------------------------------------------------------------------------
# Worst paths by unit
# ------------------------------------------------------------------------------

puts $summary ""
puts $summary "worst path of each unit pair, over the 2000 worst endpoints"
puts $summary [format "%-22s %-22s %9s %8s  %-44s %s" "start unit" "end unit" "slack" "failing" "startpoint" "endpoint"]
set worst_of_pair {}
set failing_of_pair {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -sort_by_slack] {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set key [list [unit_of $start] [unit_of $end]]
  if {![dict exists $worst_of_pair $key]} {
    dict set worst_of_pair $key [list $slack $start $end]
    dict set failing_of_pair $key 0
  }
  if {$slack < 0} {
    dict incr failing_of_pair $key
  }
}
set rows 0
dict for {key worst} $worst_of_pair {
  if {[incr rows] > 15} {
    break
  }
  lassign $worst slack start end
  puts $summary [format "%-22s %-22s %9.1f %8d  %-44s %s" {*}$key $slack \
    [dict get $failing_of_pair $key] $start $end]
}
close $summary

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/timing_place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/timing_place_ends.txt

# ------------------------------------------------------------------------------
# Constraint coverage
# ------------------------------------------------------------------------------

# An unclocked register, an unconstrained endpoint or a loop fails the stage
check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt] > 0} {
  error "check_setup found faults, see $reports/check_setup.txt"
}
