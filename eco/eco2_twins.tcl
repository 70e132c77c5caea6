# ==============================================================================
# eco2_twins.tcl : threshold twin map and swap lists
# ==============================================================================

# twin(MASTER) gives {slvt lvt rvt} masters; leakage(MASTER) and delay(MASTER)
# the SS figures of the map. Physical cells have no figures and stay out.
proc read_twins {path} {
  global twin leakage delay
  set in [open $path]
  set sets 0
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string match "slvt*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 9} {
      error "twin map: unparsed line '$line'"
    }
    lassign $fields slvt lvt rvt
    if {[lindex $fields 3] eq "-"} {
      continue
    }
    foreach master [list $slvt $lvt $rvt] leak [lrange $fields 3 5] time [lrange $fields 6 8] {
      set twin($master)    [list $slvt $lvt $rvt]
      set leakage($master) $leak
      set delay($master)   [expr {$time eq "-" ? 0.0 : $time}]
    }
    incr sets
  }
  close $in
  if {$sets == 0} {
    error "twin map: no twin sets in $path"
  }
  return $sets
}

# A swap list line: instance, master before, master after, step, class
proc read_swaps {path} {
  set swaps {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "swap list: unparsed line '$line'"
    }
    lappend swaps $fields
  }
  close $in
  return $swaps
}

# Each instance must still hold its 1.2 master, and the new one be its twin
proc apply_swaps {block swaps} {
  global twin
  set db [ord::get_db]
  foreach swap $swaps {
    lassign $swap name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "swap list: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $before} {
      error "swap list: $name is [[$inst getMaster] getName], not $before"
    }
    if {![info exists twin($before)] || [lsearch -exact $twin($before) $after] < 0} {
      error "swap list: $after is no threshold twin of $before"
    }
    $inst swapMaster [$db findMaster $after]
  }
  return [llength $swaps]
}
