# ==============================================================================
# eco2_swap.tcl : threshold swaps against setup slack at SS
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] eco2_twins.tcl]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

set timing_corners {SS}
source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

read_twins $::env(ECO_TWINS)

# ------------------------------------------------------------------------------
# Guards
# ------------------------------------------------------------------------------

# The specification's setup guard is +20 ps at SS in the functional mode.
# This session reads the sign-off parasitics and constraints, and the extra
# picosecond covers the small differences between its timer and sign-off's.
set setup_guard $::env(ECO_SETUP_GUARD)
set batch_size  2000

proc electrical_faults {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                + [sta::max_fanout_violation_count]}]
}

set start_slack  [sta::worst_slack -max]
set start_faults [electrical_faults]
puts [format "swap: start setup WNS %.1f ps, %d slew, capacitance and fanout faults" \
  $start_slack $start_faults]
if {$start_slack < $setup_guard} {
  error "swap: start setup slack [format %.1f $start_slack] ps is under the guard"
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

# Instances held at their 1.2 master, because a swap of theirs broke a guard
# in another mode or corner
set held [dict create]
set in [open $::env(ECO_HELD)]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  dict set held [lindex [split [string trim $line]] 0] 1
}
close $in

proc is_clock_tree {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} $master]
}

# Leakage saved per ps of delay added, from the map's SS figures
proc step_gain {master} {
  global twin leakage delay
  set vt [lsearch -exact $twin($master) $master]
  set next [lindex $twin($master) [expr {$vt + 1}]]
  set saved [expr {$leakage($master) - $leakage($next)}]
  set lost  [expr {max($delay($next) - $delay($master), 0.01)}]
  return [list $next [expr {$saved / $lost}]]
}

set candidates {}
array set skipped {physical 0 clock_tree 0 tie 0 held 0 rvt 0}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} {
    incr skipped(physical)
  } elseif {[is_clock_tree $inst]} {
    incr skipped(clock_tree)
  } elseif {[string match TIE* $master]} {
    incr skipped(tie)
  } elseif {[dict exists $held $name]} {
    incr skipped(held)
  } elseif {[lindex $twin($master) 2] eq $master} {
    incr skipped(rvt)
  } else {
    lappend candidates $name
  }
}
puts "swap: [llength $candidates] candidates; left out: [array get skipped]"

# ------------------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------------------

# Each candidate is swapped and kept only where the worst setup slack stays
# at the guard. A batch is then timed again in full, and its swaps undone
# from the last while a guard is broken.
set first_master [dict create]
proc swap_pass {names step} {
  global block db setup_guard batch_size start_faults first_master
  set order {}
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [step_gain $master] next gain
    lappend order [list $name $master $next $gain]
  }
  set order [lsort -real -decreasing -index 3 [lsort -index 0 $order]]

  set kept {}
  set tried 0
  for {set first 0} {$first < [llength $order]} {incr first $batch_size} {
    set batch {}
    foreach entry [lrange $order $first [expr {$first + $batch_size - 1}]] {
      lassign $entry name master next
      set inst [$block findInst $name]
      $inst swapMaster [$db findMaster $next]
      incr tried
      if {[sta::worst_slack -max] < $setup_guard} {
        $inst swapMaster [$db findMaster $master]
      } else {
        lappend batch [list $name $master]
      }
    }
    sta::delays_invalid
    while {[llength $batch] && ([sta::worst_slack -max] < $setup_guard \
                                 || [electrical_faults] > $start_faults)} {
      lassign [lindex $batch end] name master
      [$block findInst $name] swapMaster [$db findMaster $master]
      set batch [lrange $batch 0 end-1]
      puts "swap: step $step undone on $name after full timing"
    }
    foreach entry $batch {
      lassign $entry name master
      if {![dict exists $first_master $name]} {
        dict set first_master $name $master
      }
      lappend kept $name
    }
  }
  puts [format "swap: step %d kept %d of %d, setup WNS %.1f ps" $step [llength $kept] $tried \
    [sta::worst_slack -max]]
  return $kept
}

set first_step [swap_pass $candidates 1]

# A second step for the SLVT cells that took LVT
set second {}
foreach name $first_step {
  set master [[[$block findInst $name] getMaster] getName]
  if {[lindex $twin($master) 2] ne $master} {
    lappend second $name
  }
}
set second_step [swap_pass $second 2]

# ------------------------------------------------------------------------------
# Swap list
# ------------------------------------------------------------------------------

set out [open $::env(ECO_SWAPS) w]
puts $out "# instance\tmaster before\tmaster after\tsteps\tclass"
foreach name [lsort [dict keys $first_master]] {
  set before [dict get $first_master $name]
  set after  [[[$block findInst $name] getMaster] getName]
  set steps  [expr {[lsearch -exact $twin($after) $after] - [lsearch -exact $twin($before) $before]}]
  set class  [expr {[is_flop $before] ? "flop" : "logic"}]
  puts $out [join [list $name $before $after $steps $class] "\t"]
}
close $out

puts [format "swap: %d instances swapped, setup WNS %.1f ps, %d electrical faults" \
  [dict size $first_master] [sta::worst_slack -max] [electrical_faults]]
