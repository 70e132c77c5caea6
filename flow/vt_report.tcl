# ==============================================================================
# vt_report.tcl : threshold shares of the standard cells after a repair stage
# ==============================================================================

# Counts the cells that carry timing by threshold, writes them to
# reports/vt_STAGE.txt and stops the stage where SLVT cells exceed the
# specification's share (slvt_max_share). Taps, fill, decap and the macros
# are left out: they carry no timing. A cell of no known threshold stops the
# stage too, since it would be counted nowhere.
proc vt_report {stage} {
  global reports slvt_max_share
  set counts [dict create L 0 R 0 SL 0]
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      lappend unknown $name
      continue
    }
    dict incr counts $vt
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$cells == 0 || [llength $unknown] > 0} {
    error "vt_report: $cells cells, [llength $unknown] of no known threshold ([lsort -unique $unknown])"
  }
  set share [expr {double([dict get $counts SL]) / $cells}]
  set report [open $reports/vt_$stage.txt w]
  puts $report [format "%-12s %8s %8s" "threshold" "cells" "share"]
  foreach {vt label} {SL SLVT L LVT R RVT} {
    puts $report [format "%-12s %8d %7.2f%%" $label [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $cells}]]
  }
  puts $report [format "%-12s %8d" "total" $cells]
  set verdict [expr {$share <= $slvt_max_share ? "PASS" : "FAIL"}]
  puts $report [format "%s  SLVT %.2f%% of cells after %s, limit %.2f%%" $verdict \
    [expr {100.0 * $share}] $stage [expr {100.0 * $slvt_max_share}]]
  close $report
  puts [format "vt_report %s: SLVT %.2f%% of %d cells" $stage [expr {100.0 * $share}] $cells]
  if {$verdict ne "PASS"} {
    error [format "SLVT is %.2f%% of cells after %s, over the limit of %.2f%%" \
      [expr {100.0 * $share}] $stage [expr {100.0 * $slvt_max_share}]]
  }
}
