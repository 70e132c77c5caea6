# ==============================================================================
# eco2_timing.tcl : swapped layout timed in one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] eco2_twins.tcl]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

set timing_corners [list $::env(ECO_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# A hold guard of "start" is the worst hold of the 1.2 layout in this
# session: the swaps may not make it worse.
set setup_guard $::env(ECO_SETUP_GUARD)
set hold_guard  $::env(ECO_HOLD_GUARD)
if {$hold_guard eq "start"} {
  set hold_guard [sta::worst_slack -min]
}

# The timer names instances without the backslashes that the database keeps
# before brackets, so swaps are looked up by the plain name and undone by
# the database's
read_twins $::env(ECO_TWINS)
set swapped [dict create]
foreach swap [read_swaps $::env(ECO_SWAPS)] {
  dict set swapped [string map {\\ {}} [lindex $swap 0]] [lindex $swap 0]
}
apply_swaps $block [read_swaps $::env(ECO_SWAPS)]

# ------------------------------------------------------------------------------
# Worst slack and electrical checks
# ------------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set slew        [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout      [sta::max_fanout_violation_count]

set out [open $::env(ECO_CHECK) w]
set view "$::env(ECO_MODE) $::env(ECO_CORNER)"
puts $out [format "%-12s %-22s %10.3f ps  guard %7.3f" $view "setup WNS" $setup $setup_guard]
puts $out [format "%-12s %-22s %10.3f ps  guard %7.3f" $view "hold WNS" $hold $hold_guard]
puts $out [format "%-12s %-22s %10d" $view "slew faults" $slew]
puts $out [format "%-12s %-22s %10d" $view "capacitance faults" $capacitance]
puts $out [format "%-12s %-22s %10d" $view "fanout faults" $fanout]
puts $out [format "%-12s %-22s %10d" $view "swaps" [dict size $swapped]]

# ------------------------------------------------------------------------------
# Swaps on failing paths
# ------------------------------------------------------------------------------

# Every swapped instance on the worst path to each failing endpoint is
# named for undoing. At a hold failure the capture register's own check
# changed, so the endpoint's instance is named too.
proc swapped_on_paths {delay guard} {
  global swapped
  set names {}
  set paths [find_timing_paths -path_delay $delay -slack_max [expr {$guard - 0.001}] \
               -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_property [get_property $point pin] full_name]
      set inst [file dirname $inst]
      if {[dict exists $swapped $inst]} {
        lappend names [dict get $swapped $inst]
      }
    }
  }
  return [list [llength $paths] [lsort -unique [concat $names [swapped_on_clock_leaves $delay $guard]]]]
}

# A swapped register changes the load, and so the delay, of its clock leaf
# net. Swapped registers on the leaf nets of each failing path's clock pins
# are named too, those of an input delay's reference pin among them, which
# the path's points leave out.
proc swapped_on_clock_leaves {delay guard} {
  global swapped
  set block [ord::get_db_block]
  sta::with_output_to_variable report {
    report_checks -path_delay $delay -slack_max [expr {$guard - 0.001}] \
      -group_path_count 100000 -endpoint_path_count 1 -format full_clock_expanded
  }
  set names {}
  foreach line [split $report "\n"] {
    if {![regexp {[\^v] (\S+)/CLK \(} $line -> sink]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $sink]]
    if {$inst eq "NULL" || [set net [[$inst findITerm CLK] getNet]] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set plain [string map {\\ {}} [[$iterm getInst] getName]]
      if {[dict exists $swapped $plain]} {
        lappend names [dict get $swapped $plain]
      }
    }
  }
  return $names
}

set failed 0
foreach {kind worst guard} [list max $setup $setup_guard min $hold $hold_guard] {
  if {$worst >= $guard} {
    continue
  }
  incr failed
  lassign [swapped_on_paths $kind $guard] endpoints names
  puts $out [format "%-12s %-22s %10d endpoints, %d swapped instances on their paths and clock leaves" \
    $view "$kind below guard" $endpoints [llength $names]]
  foreach name $names {
    puts $out "undo $name"
  }
}
if {$slew + $capacitance + $fanout > 0} {
  incr failed
  puts $out "electrical faults in [file rootname $::env(ECO_CHECK)]_electrical.txt"
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file rootname $::env(ECO_CHECK)]_electrical.txt
}
puts $out [expr {$failed ? "FAIL  $view" : "PASS  $view"}]
close $out
