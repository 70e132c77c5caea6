# ==============================================================================
# eco1_finish.tcl : database, netlist and parasitics of the ECO layout
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set timing_corners {SS FF}
source [file join [file dirname [info script]] .. flow corners.tcl]

# The edited database keeps the order of 1.1's objects, so its views match
# those of 1.1 line for line; only the ECO's nets take the new wiring.
read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source [file join [file dirname [info script]] .. flow modes.tcl]

# ------------------------------------------------------------------------------
# Wiring of the ECO's nets, from their DEF text
# ------------------------------------------------------------------------------

proc def_point {words index previous} {
  lassign $previous last_x last_y
  set x [lindex $words [expr {$index + 1}]]
  set y [lindex $words [expr {$index + 2}]]
  if {$x eq "*"} {
    set x $last_x
  }
  if {$y eq "*"} {
    set y $last_y
  }
  return [list $x $y]
}

proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  error "ECO: no via $name"
}

set in [open $::env(ECO_ROUTES)]
set text [read $in]
close $in

set wired 0
foreach statement [split $text ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] ne "-"} {
    continue
  }
  set net [$block findNet [lindex $words 1]]
  if {$net eq "NULL"} {
    error "ECO: no net [lindex $words 1]"
  }
  set start [lsearch -exact $words ROUTED]
  if {$start < 0} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire

  # Each path: layer, points, then a via or a patch
  set index [expr {$start + 1}]
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word eq "NEW"} {
      incr index
      continue
    }
    if {$word eq "+"} {
      break
    }
    set layer [$tech findLayer $word]
    if {$layer eq "NULL"} {
      error "ECO: unknown layer $word on [$net getName]"
    }
    $encoder newPath $layer ROUTED
    incr index
    set point {0 0}
    while {$index < [llength $words] && [lindex $words $index] eq "("} {
      set point [def_point $words $index $point]
      if {[lindex $words [expr {$index + 3}]] eq ")"} {
        $encoder addPoint {*}$point
        incr index 4
      } else {
        $encoder addPoint {*}$point [lindex $words [expr {$index + 3}]]
        incr index 5
      }
    }
    set word [lindex $words $index]
    if {$word eq "RECT"} {
      $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
      incr index 7
    } elseif {$word ne "NEW" && $word ne "+" && $index < [llength $words]} {
      lassign [find_via $word] kind via
      if {$kind eq "tech"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
      incr index
    }
  }
  $encoder end
  incr wired
}
puts "ECO: wiring of $wired nets taken from the scratch route"

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

check_placement -verbose
set faults [check_wiring -verbose]
if {$faults != 0} {
  error "ECO: check_wiring finds $faults faults"
}
detailed_route -check_only -output_drc $reports/final_drc.rpt

set physical_masters [list $tap_master]
foreach master [$block getMasters] {
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend physical_masters [$master getName]
  }
}

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $physical_masters $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
