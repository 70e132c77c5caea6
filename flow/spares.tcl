# ==============================================================================
# spares.tcl : spare gate and flop groups for metal changes
# ==============================================================================

# Each group stands at one point of a grid over the core, clear of the
# macros, and the legalizer puts it in the free sites nearest that point.
# Inputs are tied low by tie cells of the group. Gates and ties are
# dont_touch.
# The flops stay free and hang on the core clock, because the tree builder
# stops at a dont_touch flop.

set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set lib_of  [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set lib_of [$master getName] $master
  }
}

proc spare_master {name} {
  global lib_of
  if {![dict exists $lib_of $name]} {
    error "spare cell $name is not in the libraries"
  }
  return [dict get $lib_of $name]
}

proc near_macro {block x y margin} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

proc tie_net {block group index master x y} {
  global dont_touch
  set tie [odb::dbInst_create $block [spare_master $master] spare_${group}_tie$index]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend dont_touch [$tie getName]
  set net [odb::dbNet_create $block spare_${group}_low$index]
  [$tie findITerm L] connect $net
  return $net
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set margin    [expr {round($spare_macro_margin * $dbu)}]
set step_x    [expr {[$core dx] / double($spare_columns)}]
set step_y    [expr {[$core dy] / double($spare_rows)}]
set groups    0
set cells     0
set dont_touch {}

for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    if {[near_macro $block $x $y $margin]} {
      continue
    }
    set group $groups
    incr groups

    # One tie cell for each set of inputs, to keep its net short
    set tie_index 0
    foreach {set_masters} $spare_gate_sets {
      set low [tie_net $block $group $tie_index $spare_tie $x $y]
      incr cells
      set index 0
      foreach master_name $set_masters {
        set inst [odb::dbInst_create $block [spare_master $master_name] \
          spare_${group}_gate${tie_index}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend dont_touch [$inst getName]
        incr index
        incr cells
      }
      incr tie_index
    }

    set low [tie_net $block $group $tie_index $spare_tie $x $y]
    incr cells
    for {set index 0} {$index < $spare_flops} {incr index} {
      set flop [odb::dbInst_create $block [spare_master $spare_flop] spare_${group}_flop$index]
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      foreach pin {D SI SE} {
        [$flop findITerm $pin] connect $low
      }
      [$flop findITerm CLK] connect $clock_net
      incr cells
    }
  }
}

global_connect
foreach name $dont_touch {
  set_dont_touch [get_cells $name]
}
set report [open $reports/spares.txt w]
puts $report [format "%-22s %10d in %d groups" "spare cells" $cells $groups]
close $report
