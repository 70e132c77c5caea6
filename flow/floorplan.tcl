# ==============================================================================
# floorplan.tcl : outline, macros, taps, pins, grid, scan swap
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Fit in the frozen core
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_util [expr {($cell_area + $macro_area) / ($core_sites * $site_width * $core_rows * $row_height)}]
if {$start_util > $max_start_util} {
  error [format "netlist needs %.1f%% of the frozen core" [expr {100.0 * $start_util}]]
}

set m $core_margin
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $m
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

file mkdir $reports
set summary [open $reports/floorplan.txt w]
puts $summary [format "%-22s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-22s %10.1f um2" "core area" [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]]
puts $summary [format "%-22s %10.3f x %.3f um" "core" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $summary [format "%-22s %10.3f x %.3f um" "die" $die_w $die_h]
puts $summary [format "%-22s %10.3f" "die aspect" [expr {$die_w / $die_h}]]
puts $summary [format "%-22s %10.1f %%" "starting utilization" [expr {100.0 * $start_util}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $found]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Branch table column, pins east
# The tables stand in one column across the band boundary, with their pins
# towards the multipliers. Each gap is three M4 tracks, because the lowest
# read-data pin lies 0.048 um above its macro's edge and M4 needs 0.072 um
# to the obstruction of the table below.
set tables [macros_of $block $table_master]
set table_w [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set table_h [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
set core_w [expr {$core_ux - $core_lx}]
set column_h [expr {[llength $tables] * $table_h + ([llength $tables] - 1) * $table_gap}]
set x_table [snap [expr {$core_lx + $table_column_x * $core_w}] $macro_step_x]
set y_table [snap [expr {($core_ly + $core_uy) / 2.0 - $column_h / 2.0}] $macro_step_y]
foreach table $tables {
  place_at $table $x_table $y_table MY
  set y_table [expr {$y_table + $table_h + $table_gap}]
}

# Configuration stores in mirrored pairs
# The row stands on the south core edge, flush with the east edge and clear
# of the table column. The left store of a pair is flipped so that both face
# the channel between them.
set stores [macros_of $block $store_master]
set store_w [expr {[[[lindex $stores 0] getMaster] getWidth] / double($dbu)}]
set pair_w  [expr {2.0 * $store_w + $store_channel}]
set east_end $core_ux
set west_end [expr {$x_table + $table_w + 2.0 * $macro_halo}]
set pair_gap [expr {min($store_pair_gap, $east_end - $west_end - 2.0 * $pair_w)}]
if {$pair_gap < 2.0 * $macro_halo} {
  error "the stores do not fit east of the table column"
}
set x_pair [snap [expr {$east_end - 2.0 * $pair_w - $pair_gap}] $macro_step_x]

# The core edge lies half an M4 track off the track grid, so the stores stand
# 0.024 um above it, where their M4 pins meet the tracks
set y_store [expr {ceil($core_ly / $m4_pitch - 1e-6) * $m4_pitch}]
foreach {left right} $stores {
  place_at $left  $x_pair $y_store MY
  place_at $right [expr {$x_pair + $store_w + $store_channel}] $y_store R0
  set x_pair [snap [expr {$x_pair + $pair_w + $pair_gap}] $macro_step_x]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Row pieces narrower than 14 um are removed, because the tap step leaves
# them without a tap.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# ------------------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------------------

# The store channels are left to the 278 pins that meet in each. A soft
# blockage keeps global placement out, and the legalizer may still put the
# arbiter's buffers there.
foreach {left right} $stores {
  set box_left  [$left getBBox]
  set box_right [$right getBBox]
  set blockage [odb::dbBlockage_create $block [$box_left xMax] [$box_left yMin] \
    [$box_right xMin] [$box_left yMax]]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
# Pins, grid, scan
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] power.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

close $summary
write_db  $results/1_floorplan.odb
write_def $results/1_floorplan.def
