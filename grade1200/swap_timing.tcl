# ==============================================================================
# swap_timing.tcl : the grade's swapped layout in one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. eco eco2_twins.tcl]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

set timing_corners [list $::env(ECO_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]

# Synchronizer stages: first stage meta, second q or held
proc is_register {cell} {
  expr {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] == 1}
}

set sync_stages {}
foreach first [get_cells -quiet {*.meta$*}] {
  if {![regexp {^(.*)\.meta\$} [get_full_name $first] -> prefix] || ![is_register $first]} {
    continue
  }
  lappend sync_stages $first
  foreach second [get_cells -quiet [list "$prefix.q\$*" "$prefix.held\$*"]] {
    if {[is_register $second]} {
      lappend sync_stages $second
    }
  }
}
if {[llength $sync_stages] == 0} {
  error "swap timing: no synchronizer stage found"
}
if {[info exists ::env(ECO_SYNC_LIST)]} {
  set list_out [open $::env(ECO_SYNC_LIST) w]
  foreach stage $sync_stages {
    set inst [sta::sta_to_db_inst $stage]
    puts $list_out "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $list_out
}

# Swaps, parasitics, then constraints
# The port budgets take as reference the register nearest the mean clock
# arrival when the constraints are read. Read before the parasitics and the
# swaps, as the release 1.3 check does, that register and its arrival came
# from an unannotated clock tree, and hold at FF read 3.3 ps better than
# sign-off on the grade of run r24. Sign-off reads the constraints last.
read_twins $::env(ECO_TWINS)
set swapped [dict create]
foreach swap [read_swaps $::env(ECO_SWAPS)] {
  dict set swapped [string map {\\ {}} [lindex $swap 0]] [lindex $swap 0]
}
apply_swaps $block [read_swaps $::env(ECO_SWAPS)]
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Guards
# ------------------------------------------------------------------------------

set view "$::env(ECO_MODE) $::env(ECO_CORNER)"

# A hold guard of "start" is the unswapped layout's worst hold in this mode
# and corner, from the floor session's report, and "start+X" adds X ps
proc start_floor {view} {
  set path $::env(ECO_FLOORS)
  set in [open $path]
  set text [read $in]
  close $in
  if {![regexp -line "^$view +hold WNS +(\[-0-9.\]+) ps" $text -> floor]} {
    error "swap timing: no hold WNS of '$view' in $path"
  }
  return $floor
}

set setup_guard $::env(ECO_SETUP_GUARD)
set hold_guard  $::env(ECO_HOLD_GUARD)
if {[regexp {^start(\+[0-9.]+)?$} $hold_guard -> allowance]} {
  set hold_guard [expr {[start_floor $view] + ($allowance eq "" ? 0.0 : $allowance)}]
}

# ------------------------------------------------------------------------------
# Worst slack and electrical checks
# ------------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set slew        [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout      [sta::max_fanout_violation_count]

# Each synchronizer stage must stand at a threshold that meets the
# specification's MTBF requirement. The floor session leaves it unset.
set sync_allowed {}
if {[info exists ::env(ECO_SYNC_VT)]} {
  set sync_allowed $::env(ECO_SYNC_VT)
}
set sync_faults {}
foreach stage $sync_stages {
  set master [get_property $stage ref_name]
  if {[llength $sync_allowed] > 0 && (![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] || $vt ni $sync_allowed)} {
    lappend sync_faults [get_full_name $stage] $master
  }
}

set out [open $::env(ECO_CHECK) w]
puts $out [format "%-12s %-22s %10.3f ps  guard %7.3f" $view "setup WNS" $setup $setup_guard]
puts $out [format "%-12s %-22s %10.3f ps  guard %7.3f" $view "hold WNS" $hold $hold_guard]
puts $out [format "%-12s %-22s %10d" $view "slew faults" $slew]
puts $out [format "%-12s %-22s %10d" $view "capacitance faults" $capacitance]
puts $out [format "%-12s %-22s %10d" $view "fanout faults" $fanout]
puts $out [format "%-12s %-22s %10d" $view "synchronizer stages" [llength $sync_stages]]
puts $out [format "%-12s %-22s %10d" $view "swaps" [dict size $swapped]]

# ------------------------------------------------------------------------------
# Swaps on failing paths
# ------------------------------------------------------------------------------

# Every swapped instance on the worst path to each failing endpoint is
# named for undoing, and so are the swapped registers on the leaf nets of
# its clock pins, since a register's threshold sets its clock pin's load
proc swapped_on_paths {delay guard} {
  global swapped
  set names {}
  set paths [find_timing_paths -path_delay $delay -slack_max [expr {$guard - 0.001}] \
               -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [file dirname [get_property [get_property $point pin] full_name]]
      if {[dict exists $swapped $inst]} {
        lappend names [dict get $swapped $inst]
      }
    }
  }
  return [list [llength $paths] [lsort -unique [concat $names [swapped_on_clock_leaves $delay $guard]]]]
}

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

# A synchronizer stage off the allowed thresholds is undone if swapped
if {[llength $sync_faults] > 0} {
  incr failed
  puts $out [format "%-12s %-22s %10d stages off %s" $view "synchronizer faults" \
    [expr {[llength $sync_faults] / 2}] $sync_allowed]
  foreach {name master} $sync_faults {
    puts $out "synchronizer $name $master"
    if {[dict exists $swapped $name]} {
      puts $out "undo [dict get $swapped $name]"
    }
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
