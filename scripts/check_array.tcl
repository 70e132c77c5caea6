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

set m4_pitch [[$tech findLayer M4] getPitch]
set shift [expr {$height % $m4_pitch}]
if {$shift != 0} {
  puts "note  height [microns $height] is not a whole number of M4 pitches ([microns $m4_pitch]),\
so the pins of column_k lie k x [microns $shift] um (modulo the pitch) off the M4 tracks of column_0"
}

if {$failed} {
  puts "FAIL  $failed of $checked items failed"
  exit 1
}
puts "PASS  all $checked items"
