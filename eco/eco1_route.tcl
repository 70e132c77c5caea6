# ==============================================================================
# eco1_route.tcl : route the ECO's nets around the held wiring
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

read_lef $tech_lef
foreach lef_file $lef_files {
  read_lef $lef_file
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set eco_nets {}
set in [open $::env(ECO_NETS)]
foreach name [split [string trim [read $in]] "\n"] {
  dict set eco_nets $name 1
}
close $in

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# The router would rip up and move any regular wire near the new ones, so
# every other net becomes special, its wiring turned into special wires that
# the router keeps and routes around.
set held_nets   0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set box [$shape getBox]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via \
          [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "ECO: $held_nets nets held with $held_shapes shapes"

# ------------------------------------------------------------------------------
# Route the ECO's nets on M2 to M5
# ------------------------------------------------------------------------------

set eco_layers M2-M5
set_routing_layers -signal $eco_layers
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
