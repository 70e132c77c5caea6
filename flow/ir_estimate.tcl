# ==============================================================================
# ir_estimate.tcl : static drop of one supply net at TT
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]

set ir_odb    $::env(IR_ODB)
set ir_net    $::env(IR_NET)
set ir_out    $::env(IR_OUT)
set ir_ideal  [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : {}}]
set ir_power  [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : {}}]
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set ir_source_layers $::env(IR_SOURCES)
}

read_db $ir_odb

# ------------------------------------------------------------------------------
# Libraries (TT, 0.7 V, 25 C)
# ------------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] 0]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# Resistance by layer
# ------------------------------------------------------------------------------

# Sheet resistance is the kit's resistance per micron at minimum width. M8
# and M9 have none in the kit and take M7's value. A layer named in IR_IDEAL
# is made almost ideal, to find its share of the drop.
set tech [ord::get_db_tech]
foreach {layer ohms} $ir_ohms {
  if {$layer in $ir_ideal} {
    set ohms 1e-6
  }
  [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# A power file gives each instance's watts, as the workload's activity sets
# them. Without one, the cells take the kit's power at a default activity,
# scaled so that they draw what the workload drew in the last sign-off run,
# and each macro draws its Liberty power and the specification's allowance.
if {$ir_power ne ""} {
  set handle [open $ir_power]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name watts
    if {[$block findInst $name] ne "NULL"} {
      set_pdnsim_inst_power -inst $name -power $watts
    }
  }
  close $handle
} else {
  set_power_activity -input -activity $ir_input_activity -duty 0.5
  report_power -instances [get_cells *] -format json > $ir_out.power.json
  set handle [open $ir_out.power.json]
  set text [read $handle]
  close $handle
  set watts_of [dict create]
  set cell_watts 0.0
  set macro_total 0.0
  foreach {- name total} [regexp -all -inline {"name"\s*:\s*"([^"]*)"[^\}]*?"total"\s*:\s*([-0-9.eE+]+)} $text] {
    set name [string map {\\\\ \\} $name]
    set master [[[$block findInst $name] getMaster] getName]
    if {[dict exists $macro_watts $master]} {
      set total [expr {$total + [dict get $macro_watts $master]}]
      set macro_total [expr {$macro_total + $total}]
    } else {
      set cell_watts [expr {$cell_watts + $total}]
    }
    dict set watts_of $name [list $master $total]
  }
  if {[dict size $watts_of] == 0} {
    error "no instance power in $ir_out.power.json"
  }
  set scale [expr {($ir_workload_mw * 1e-3 - $macro_total) / $cell_watts}]
  set power_file [open $ir_out.power.csv w]
  dict for {name item} $watts_of {
    lassign $item master total
    if {![dict exists $macro_watts $master]} {
      set total [expr {$total * $scale}]
    }
    set_pdnsim_inst_power -inst $name -power $total
    puts $power_file "$name,$total"
  }
  close $power_file
  puts [format "cell power scaled by %.3f to %.1f mW in all" $scale $ir_workload_mw]
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

# The top's straps meet the block on its supply pins (M9 unless IR_SOURCES
# names the layers). Each pin becomes a row of sources one strap width apart
# along its length.
set dbu [$block getDbUnitsPerMicron]
set sources [open $ir_out.sources.csv w]
foreach port [[$block findNet $ir_net] getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $ir_source_layers} {
        continue
      }
      set volts [expr {$ir_net eq "VDD" ? $supply_volts : 0.0}]
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      if {[$box getDY] > [$box getDX]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        for {set y [expr {[$box yMin] / double($dbu) + $width / 2.0}]} \
            {$y < [$box yMax] / double($dbu)} {set y [expr {$y + $width}]} {
          puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $volts]
        }
      } else {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu) + $width / 2.0}]} \
            {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $width}]} {
          puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $volts]
        }
      }
    }
  }
}
close $sources

analyze_power_grid -net $ir_net -vsrc $ir_out.sources.csv \
  -voltage_file $ir_out.voltage.csv -enable_em -em_outfile $ir_out.current.csv
