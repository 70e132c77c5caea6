# ==============================================================================
# check_array.tcl : eight abstracts placed in one column
# ==============================================================================

set checked 0
set failed 0

proc expect {condition label {detail ""}} {
  global checked failed
  incr checked
  set status PASS
  if {!$condition} {
    set status FAIL
    incr failed
  }
  if {$detail ne ""} {
    set label "$label  ($detail)"
  }
  puts "$status  $label"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Centre y of a pin shape in column coordinates, doubled to stay in whole units
proc centre_y2 {transform shape} {
  set corner_a [odb::new_Point [$shape xMin] [$shape yMin]]
  set corner_b [odb::new_Point [$shape xMax] [$shape yMax]]
  $transform apply $corner_a
  $transform apply $corner_b
  return [expr {[$corner_a getY] + [$corner_b getY]}]
}

# Signed distance of a doubled centre to the nearest line of origin + n x pitch
proc grid_error2 {centre2 origin2 pitch2} {
  set error [expr {($centre2 - $origin2) % $pitch2}]
  if {2 * $error > $pitch2} {
    set error [expr {$error - $pitch2}]
  }
  return $error
}

foreach name {ARRAY_TECH_LEF ARRAY_SITE_LEF ARRAY_LEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL  input missing: $name"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_lef $::env(ARRAY_TECH_LEF)
read_lef $::env(ARRAY_SITE_LEF)
read_lef $::env(ARRAY_LEF)

set db   [ord::get_db]
set tech [$db getTech]
set dbu  [$db getDbuPerMicron]

set top_name pensford_dpd
if {[info exists ::env(ARRAY_TOP)]} {
  set top_name $::env(ARRAY_TOP)
}
set master [$db findMaster $top_name]
set site NULL
foreach library [$db getLibs] {
  set found [$library findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
if {$master eq "NULL" || $site eq "NULL"} {
  puts "FAIL  input unreadable: no master $top_name or no site asap7sc7p5t"
  exit 1
}

set width       [$master getWidth]
set height      [$master getHeight]
set site_width  [$site getWidth]
set site_height [$site getHeight]

# ------------------------------------------------------------------------------
# Column of eight, north to south
# ------------------------------------------------------------------------------

set chip  [odb::dbChip_create $db $tech column]
set block [odb::dbBlock_create $chip column]

set instance_count 8
set instances {}
for {set k 0} {$k < $instance_count} {incr k} {
  set instance [odb::dbInst_create $block $master column_$k]
  $instance setOrient R0
  $instance setLocation 0 [expr {$k * $height}]
  $instance setPlacementStatus PLACED
  lappend instances $instance
}

# ------------------------------------------------------------------------------
# Overlap and abutment
# ------------------------------------------------------------------------------

set overlaps {}
for {set i 0} {$i < $instance_count} {incr i} {
  set a [[lindex $instances $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $instance_count} {incr j} {
    set b [[lindex $instances $j] getBBox]
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$dx > 0 && $dy > 0} {
      lappend overlaps "[[lindex $instances $i] getName]/[[lindex $instances $j] getName]"
    }
  }
}
expect [expr {[llength $overlaps] == 0}] "no two outlines overlap" \
  [expr {[llength $overlaps] ? "overlap [join $overlaps {, }]" : "$instance_count outlines of [microns $width] x [microns $height]"}]

for {set k 1} {$k < $instance_count} {incr k} {
  set below [[lindex $instances [expr {$k - 1}]] getBBox]
  set above [[lindex $instances $k] getBBox]
  expect [expr {[$below yMax] == [$above yMin] && [$below xMin] == [$above xMin]}] \
    "column_$k abuts column_[expr {$k - 1}]" \
    "y [microns [$below yMax]] against [microns [$above yMin]]"
}

# ------------------------------------------------------------------------------
# Site grid
# ------------------------------------------------------------------------------

foreach instance $instances {
  lassign [$instance getLocation] x y
  expect [expr {$x % $site_width == 0 && $y % $site_height == 0}] \
    "[$instance getName] origin on the site grid" \
    "[microns $x], [microns $y] on [microns $site_width] x [microns $site_height]"
}

# ------------------------------------------------------------------------------
# M9 supply straps
# ------------------------------------------------------------------------------

# Straps of each instance as net and x span, and the y reach of the column
set strap_y {}
foreach instance $instances {
  set transform [$instance getTransform]
  set straps {}
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          continue
        }
        set corner_a [odb::new_Point [$shape xMin] [$shape yMin]]
        set corner_b [odb::new_Point [$shape xMax] [$shape yMax]]
        $transform apply $corner_a
        $transform apply $corner_b
        set left  [expr {min([$corner_a getX], [$corner_b getX])}]
        set right [expr {max([$corner_a getX], [$corner_b getX])}]
        lappend straps [list [$mterm getName] $left $right]
        lappend low [expr {min([$corner_a getY], [$corner_b getY])}]
        lappend high [expr {max([$corner_a getY], [$corner_b getY])}]
      }
    }
  }
  set straps_of([$instance getName]) [lsort -unique $straps]
  lappend strap_y [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

set reference $straps_of(column_0)
foreach instance $instances {
  set name [$instance getName]
  set straps $straps_of($name)
  set differ 0
  foreach strap $straps other $reference {
    if {$strap ne $other} {
      incr differ
    }
  }
  expect [expr {[llength $straps] > 0 && $differ == 0}] "$name M9 supply straps at the x of column_0" \
    "[llength $straps] straps, $differ differ"
}

# ------------------------------------------------------------------------------
# M4 track grid of the signal pins
# ------------------------------------------------------------------------------

set m4_pitch [[$tech findLayer M4] getPitchY]
set m8_pitch [[$tech findLayer M8] getPitchY]
if {$m4_pitch <= 0 || $m8_pitch <= 0} {
  puts "FAIL  input unreadable: no M4 or M8 pitch in the technology LEF"
  exit 1
}
set m4_pitch2 [expr {2 * $m4_pitch}]

# Doubled centres of the M4 signal pin shapes, by instance and pin
foreach instance $instances {
  set name [$instance getName]
  set transform [$instance getTransform]
  set pin_centres($name) {}
  set other_layers($name) 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set centres {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M4"} {
          lappend centres [centre_y2 $transform $shape]
        }
      }
    }
    if {[llength $centres]} {
      lappend pin_centres($name) $centres
    } else {
      incr other_layers($name)
    }
  }
}

# The offset is the one most of column_0's pins share
set votes [dict create]
foreach centres $pin_centres(column_0) {
  foreach centre $centres {
    dict incr votes [expr {$centre % $m4_pitch2}]
  }
}
set m4_offset2 0
set best 0
dict for {residue count} $votes {
  if {$count > $best} {
    set m4_offset2 $residue
    set best $count
  }
}
set m4_grid "[microns [expr {$m4_offset2 / 2.0}]] + n x [microns $m4_pitch] um from the pins of column_0"

foreach instance $instances {
  set name [$instance getName]
  set off 0
  set worst 0
  foreach centres $pin_centres($name) {
    set pin_off 0
    foreach centre $centres {
      set error [expr {abs([grid_error2 $centre $m4_offset2 $m4_pitch2])}]
      set worst [expr {max($worst, $error)}]
      if {$error != 0} {
        set pin_off 1
      }
    }
    incr off $pin_off
  }
  set total [llength $pin_centres($name)]
  set detail "$off of $total pins off, worst [microns [expr {$worst / 2.0}]] um, grid $m4_grid"
  if {$other_layers($name)} {
    append detail ", $other_layers($name) pins without M4 not checked"
  }
  expect [expr {$total > 0 && $off == 0}] "$name signal pins on the M4 grid of the column" $detail
}

# ------------------------------------------------------------------------------
# M8 supply straps
# ------------------------------------------------------------------------------

# Doubled strap centres by net and instance
# The edge pieces of a strap share its centre and are counted once.
set supply_nets {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set net [$mterm getName]
  lappend supply_nets $net
  foreach instance $instances {
    set transform [$instance getTransform]
    set centres {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M8"} {
          lappend centres [centre_y2 $transform $shape]
        }
      }
    }
    set strap_centres($net,[$instance getName]) [lsort -integer -unique $centres]
  }
}
if {![llength $supply_nets]} {
  expect 0 "M8 supply straps on one pitch per net" "no POWER or GROUND pin"
}

foreach net $supply_nets {
  set reference $strap_centres($net,column_0)
  set count [llength $reference]
  if {$count < 2} {
    expect 0 "$net M8 straps on one pitch through the column" "only $count in column_0, two needed"
    continue
  }

  # Pitch is the smallest spacing of column_0
  set first [lindex $reference 0]
  set pitch2 {}
  foreach lower [lrange $reference 0 end-1] upper [lrange $reference 1 end] {
    set spacing [expr {$upper - $lower}]
    if {$pitch2 eq "" || $spacing < $pitch2} {
      set pitch2 $spacing
    }
  }
  set tracks [expr {double($pitch2) / (2 * $m8_pitch)}]
  set whole [expr {$pitch2 % (2 * $m8_pitch) == 0}]

  set total 0
  set off 0
  set worst 0
  set first_off ""
  foreach instance $instances {
    set name [$instance getName]
    foreach centre $strap_centres($net,$name) {
      incr total
      set error [expr {abs([grid_error2 $centre $first $pitch2])}]
      if {$error != 0} {
        incr off
        set worst [expr {max($worst, $error)}]
        if {$first_off eq ""} {
          set first_off $name
        }
      }
    }
  }
  set detail "pitch [microns [expr {$pitch2 / 2.0}]] um = [format %g $tracks] M8 tracks\
of [microns $m8_pitch], first at [microns [expr {$first / 2.0}]] um, $off of $total straps off,\
worst [microns [expr {$worst / 2.0}]] um"
  if {$first_off ne ""} {
    append detail ", first in $first_off"
  }
  if {!$whole} {
    append detail ", pitch not a whole number of M8 tracks"
  }
  expect [expr {$whole && $off == 0}] "$net M8 straps on one pitch through the column" $detail
}

# ------------------------------------------------------------------------------
# Notes on the column
# ------------------------------------------------------------------------------

# Straps of neighbours join only when they reach the shared edge
set gaps {}
for {set k 1} {$k < $instance_count} {incr k} {
  lappend gaps [expr {[lindex $strap_y $k 0] - [lindex $strap_y [expr {$k - 1}] 1]}]
}
if {[tcl::mathfunc::max {*}$gaps] > 0} {
  puts "note  M9 straps of neighbours are [microns [tcl::mathfunc::max {*}$gaps]] um apart in y at each abutment"
}

if {$failed} {
  puts "FAIL  $failed of $checked items failed"
  exit 1
}
puts "PASS  all $checked items"
