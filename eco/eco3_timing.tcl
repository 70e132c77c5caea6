# ==============================================================================
# eco3_timing.tcl : synchronizer ECO in one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] eco2_twins.tcl]
read_lef $tech_lef
foreach lef_file $lef_files {
  read_lef $lef_file
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

set timing_corners [list $::env(ECO_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------

# dpd_sync and dpd_reset_sync name their first stage meta and their second
# q or held
proc is_register {cell} {
  expr {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] == 1}
}

set sync_stages {}
foreach first [get_cells -quiet {*.meta$*}] {
  if {![regexp {^(.*)\.meta\$} [get_full_name $first] -> prefix] || ![is_register $first]} {
    continue
  }
  set second {}
  foreach cell [get_cells -quiet [list "$prefix.q\$*" "$prefix.held\$*"]] {
    if {[is_register $cell]} {
      lappend second $cell
    }
  }
  if {[llength $second] != 1} {
    error "eco3 timing: $prefix has [llength $second] second stages"
  }
  lappend sync_stages $first [lindex $second 0]
}
if {[llength $sync_stages] == 0} {
  error "eco3 timing: no synchronizer stage found"
}
if {[info exists ::env(ECO_SYNC_LIST)]} {
  set list_out [open $::env(ECO_SYNC_LIST) w]
  foreach stage $sync_stages {
    set inst [sta::sta_to_db_inst $stage]
    puts $list_out "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $list_out
}

# ------------------------------------------------------------------------------
# Swaps, parasitics, then constraints, as sign-off reads them
# ------------------------------------------------------------------------------

read_twins $::env(ECO_TWINS)
set swaps [read_swaps $::env(ECO_SWAPS)]
set swapped [dict create]
foreach swap $swaps {
  dict set swapped [string map {\\ {}} [lindex $swap 0]] [lindex $swap 4]
}
apply_swaps $block $swaps
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Worst slack of each check
# ------------------------------------------------------------------------------

set view "$::env(ECO_MODE) $::env(ECO_CORNER)"

# Worst slack over the path groups of one check type, or "none" where the
# constraints time no path of that type
proc worst_of {option} {
  set command [list report_check_types $option -format slack_only -digits 3]
  sta::with_output_to_variable text $command
  set worst none
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S.*?)\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> group slack]} {
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    } elseif {[string trim $line] ni {"" "No paths found."}
              && ![regexp {^(Group\s+Slack|-+)$} [string trim $line]]} {
      error "eco3 timing: unparsed line of report_check_types $option: '$line'"
    }
  }
  return $worst
}

# Recovery and removal are the checks at the flops' asynchronous set and
# reset pins. The timer files them under the group of the constraint that
# bounds them, so setup and hold include them too.
set async_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ DFFASR*"] \
                  -filter "name == SETN || name == RESETN"]
if {[llength $async_pins] == 0} {
  error "eco3 timing: no asynchronous set or reset pin found"
}

proc worst_at {pins path_delay} {
  set paths [find_timing_paths -to $pins -path_delay $path_delay -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set figures [dict create \
  setup    [worst_of -max_delay] \
  recovery [worst_at $async_pins max] \
  hold     [worst_of -min_delay] \
  removal  [worst_at $async_pins min]]
if {[dict get $figures setup] eq "none" || [dict get $figures hold] eq "none"} {
  error "eco3 timing: no setup or hold path timed in $view"
}
set slew        [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]

# ------------------------------------------------------------------------------
# Guards
# ------------------------------------------------------------------------------

# Setup and recovery keep a fixed guard. Hold and removal keep the figure of
# the same check without swaps ("start"), read from the floor session.
proc start_floor {view check} {
  set in [open $::env(ECO_FLOORS)]
  set text [read $in]
  close $in
  if {![regexp -line "^$view +$check WNS +(\\S+)" $text -> floor]} {
    error "eco3 timing: no $check WNS of '$view' in $::env(ECO_FLOORS)"
  }
  return $floor
}

set guards [dict create]
foreach check {setup recovery} {
  dict set guards $check $::env(ECO_SETUP_GUARD)
}
foreach check {hold removal} {
  set guard $::env(ECO_HOLD_GUARD)
  if {$guard eq "start"} {
    set guard [start_floor $view $check]
  }
  dict set guards $check $guard
}

# Each stage must stand at the allowed threshold; the floor session has none
set sync_faults {}
if {[info exists ::env(ECO_SYNC_VT)] && $::env(ECO_SYNC_VT) ne ""} {
  foreach stage $sync_stages {
    set master [get_property $stage ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] || $vt ne $::env(ECO_SYNC_VT)} {
      lappend sync_faults [get_full_name $stage] $master
    }
  }
}

set out [open $::env(ECO_CHECK) w]
foreach check {setup recovery hold removal} {
  set worst [dict get $figures $check]
  set guard [dict get $guards $check]
  if {$worst eq "none"} {
    puts $out [format "%-12s %-22s %10s     guard %s" $view "$check WNS" none $guard]
  } else {
    puts $out [format "%-12s %-22s %10.3f ps  guard %s" $view "$check WNS" $worst $guard]
  }
}
puts $out [format "%-12s %-22s %10d" $view "slew faults" $slew]
puts $out [format "%-12s %-22s %10d" $view "capacitance faults" $capacitance]
puts $out [format "%-12s %-22s %10d" $view "synchronizer stages" [llength $sync_stages]]
puts $out [format "%-12s %-22s %10d" $view "swaps" [dict size $swapped]]

# ------------------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------------------

# A shift hop from a swapped stage under the hold floor sends its capturing
# flop back to its release 1.2 master ("restore"). Any other miss stops the
# ECO with its path.
proc check_paths {path_delay group_option guard} {
  global swapped view out
  set paths [find_timing_paths -path_delay $path_delay {*}$group_option -slack_max [expr {$guard - 0.0005}] \
               -group_path_count 100000 -endpoint_path_count 1]
  set stops 0
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set launch [string map {\\ {}} [file dirname $start]]
    set capture [file dirname $end]
    if {$path_delay eq "min" && $::env(ECO_MODE) eq "shift" && [dict exists $swapped $launch]
        && [dict get $swapped $launch] eq "synchronizer" && [file tail $end] eq "SI"} {
      puts $out [format "restore %s  hop from %s, slack %.3f ps" $capture $launch $slack]
    } else {
      puts $out [format "stop %s to %s, slack %.3f ps" $start $end $slack]
      incr stops
    }
  }
  return [list [llength $paths] $stops]
}

set failed 0
foreach {check path_delay group_option} [list setup max {} recovery max [list -to $async_pins] \
                                              hold min {} removal min [list -to $async_pins]] {
  set worst [dict get $figures $check]
  set guard [dict get $guards $check]
  if {$worst eq "none" || $guard eq "none" || $worst >= $guard} {
    continue
  }
  incr failed
  lassign [check_paths $path_delay $group_option $guard] endpoints stops
  puts $out [format "%-12s %-22s %10d endpoints, %d not restorable" $view "$check below guard" $endpoints $stops]
  if {$stops > 0} {
    report_checks -path_delay $path_delay {*}$group_option -slack_max [expr {$guard - 0.0005}] \
      -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 3 \
      > [file rootname $::env(ECO_CHECK)]_$check.txt
  }
}

if {[llength $sync_faults] > 0} {
  incr failed
  puts $out [format "%-12s %-22s %10d stages off %s" $view "synchronizer faults" \
    [expr {[llength $sync_faults] / 2}] $::env(ECO_SYNC_VT)]
  foreach {name master} $sync_faults {
    puts $out "synchronizer $name $master"
  }
}

if {$slew + $capacitance > 0} {
  incr failed
  puts $out "electrical faults in [file rootname $::env(ECO_CHECK)]_electrical.txt"
  report_check_types -max_slew -max_capacitance -violators \
    > [file rootname $::env(ECO_CHECK)]_electrical.txt
}
puts $out [expr {$failed ? "FAIL  $view" : "PASS  $view"}]
close $out
