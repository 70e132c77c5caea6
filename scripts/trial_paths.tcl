# ==============================================================================
# trial_paths.tcl : what thresholds can close, at placement with ideal clocks
# ==============================================================================

# For every group of paths (start unit, end unit) whose worst path has less
# slack than TRIAL_MARGIN (ps), the table gives its worst slack, the delay of
# that path, the part of it in cells that are not SLVT yet, and the slack of
# the path once those cells are swapped to their SLVT twins (measured, then
# undone). A group whose slack stays negative then can't be closed by
# thresholds. Last, every non-SLVT cell on the worst path to each endpoint
# under the margin is swapped at once, and the SLVT share that this takes and
# the slack it gives are reported: the threshold budget the grade needs.

source [file join [file dirname [info script]] .. flow config.tcl]
read_db $results/2_place.odb
source [file join [file dirname [info script]] .. flow libraries.tcl]
source [file join [file dirname [info script]] .. eco eco2_twins.tcl]
read_sdc $func_sdc
read_twins $::env(TRIAL_TWINS)
set block  [ord::get_db_block]
set db     [ord::get_db]
set margin $::env(TRIAL_MARGIN)
estimate_parasitics -placement

proc unit_of {name} {
  regsub -all {\\} $name {} name
  set levels [regexp -all -inline {(?:[^.\[]|\[[^\]]*\])+} [lindex [split $name /] 0]]
  if {[llength $levels] < 2} {
    return top
  }
  return [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
}

# {instance master delay} of each cell on a path that is not SLVT, and the
# path's whole cell delay: a cell's delay is the arrival at its output less
# that at the input pin before it on the path
proc path_cells {path_end} {
  global twin
  set cells {}
  set total 0.0
  set last_inst ""
  set last_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_full_name [$pin instance]]
    if {[get_property $pin direction] eq "output" && $inst eq $last_inst} {
      set delay [expr {$arrival - $last_arrival}]
      set total [expr {$total + $delay}]
      set master [get_property [$pin instance] ref_name]
      if {[info exists twin($master)] && [lindex $twin($master) 0] ne $master} {
        lappend cells [list $inst $master $delay]
      }
    }
    set last_inst $inst
    set last_arrival $arrival
  }
  return [list $total $cells]
}

proc swap_to_slvt {cells} {
  global twin block db
  foreach cell $cells {
    lassign $cell inst master
    [$block findInst $inst] swapMaster [$db findMaster [lindex $twin($master) 0]]
  }
}

proc swap_back {cells} {
  global block db
  foreach cell $cells {
    lassign $cell inst master
    [$block findInst $inst] swapMaster [$db findMaster $master]
  }
}

proc endpoint_slack {pin_name} {
  set to [get_ports -quiet $pin_name]
  if {[llength $to] == 0} {
    set to [get_pins $pin_name]
  }
  set ends [find_timing_paths -path_delay max -to $to -group_path_count 1]
  return [get_property [lindex $ends 0] slack]
}

# ------------------------------------------------------------------------------
# Threshold shares now
# ------------------------------------------------------------------------------

array set by_vt {L 0 R 0 SL 0}
set cells_total 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    error "trial: $name has no known threshold"
  }
  incr by_vt($vt)
  incr cells_total
}

# ------------------------------------------------------------------------------
# Paths under the margin, by group
# ------------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200000 \
            -endpoint_path_count 1 -sort_by_slack]
set failing_by_unit [dict create]
set groups [dict create]
set group_ends [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  if {$slack < 0} {
    dict incr failing_by_unit [unit_of $end]
  }
  set key [list [unit_of $start] [unit_of $end]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack $end $path_end]
  }
  dict incr group_ends $key
}

set out [open $::env(TRIAL_REPORT) w]
puts $out [format "Trial at placement, ideal clocks, SS; margin %.2f ps" $margin]
puts $out [format "cells with Liberty %d: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells_total \
  [expr {100.0 * $by_vt(SL) / $cells_total}] [expr {100.0 * $by_vt(L) / $cells_total}] \
  [expr {100.0 * $by_vt(R) / $cells_total}]]
puts $out [format "worst setup slack %.1f ps, endpoints under the margin %d, failing %d" \
  [sta::worst_slack -max] [llength $ends] [tcl::mathop::+ 0 {*}[dict values $failing_by_unit]]]
puts $out ""
puts $out "failing endpoints by unit"
if {[dict size $failing_by_unit] == 0} {
  puts $out "  none"
}
dict for {unit count} $failing_by_unit {
  puts $out [format "  %-28s %6d" $unit $count]
}
puts $out ""
puts $out "groups under the margin: worst path, its cell delay, the part not SLVT, slack with that part SLVT"
puts $out [format "%-22s %-22s %5s %8s %8s %8s %6s %9s  %s" "start unit" "end unit" "ends" \
  "slack" "cells" "not SLVT" "count" "as SLVT" "endpoint"]
dict for {key group} $groups {
  lassign $group slack end path_end
  set count [dict get $group_ends $key]
  lassign [path_cells $path_end] total cells
  set slow 0.0
  foreach cell $cells {
    set slow [expr {$slow + [lindex $cell 2]}]
  }
  swap_to_slvt $cells
  set after [endpoint_slack $end]
  swap_back $cells
  puts $out [format "%-22s %-22s %5d %8.1f %8.1f %8.1f %6d %9.1f  %s" {*}$key $count $slack \
    $total $slow [llength $cells] $after $end]
}

# ------------------------------------------------------------------------------
# Every path under the margin with its non-SLVT cells swapped
# ------------------------------------------------------------------------------

set all [dict create]
foreach path_end $ends {
  foreach cell [lindex [path_cells $path_end] 1] {
    dict set all [lindex $cell 0] $cell
  }
}
swap_to_slvt [dict values $all]
set after_ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200000 \
                  -endpoint_path_count 1]
set share [expr {100.0 * ($by_vt(SL) + [dict size $all]) / $cells_total}]
puts $out ""
puts $out [format "all paths under the margin: %d cells to SLVT, SLVT share %.1f%%, worst slack %.1f ps, endpoints under the margin %d" \
  [dict size $all] $share [sta::worst_slack -max] [llength $after_ends]]
swap_back [dict values $all]
close $out
