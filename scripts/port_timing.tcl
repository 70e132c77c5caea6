# ==============================================================================
# port_timing.tcl : port checks and delays of the flat netlist
# ==============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]
read_verilog $::env(VIEW_NETLIST)
link_design pensford_dpd
read_spef $::env(VIEW_SPEF)

# ------------------------------------------------------------------------------
# Constraints as the views see them
# ------------------------------------------------------------------------------

# Without the tree flag the port delays carry no reference pin and can be
# replaced below. Clocks are propagated by hand instead.
set ::writing_timing_view 1
set ::clock_tree_built    0

# The view writer drops the set_max_delay bounds and times the reset pins as
# plain checks against their clocks, so the bounds are skipped here as well.
# None of the other bounds lies on a port path.
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {}
read_sdc $::env(VIEW_MODE_SDC)
rename set_max_delay {}
rename sdc_set_max_delay set_max_delay
set_propagated_clock [all_clocks]

# The views hold no uncertainty, so it is taken out here too
set_clock_uncertainty 0 [all_clocks]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
unset_input_delay $inputs

# ------------------------------------------------------------------------------
# Worst path of a clock
# ------------------------------------------------------------------------------

# Each port is launched or captured at the clock's edge at time 0, so a
# setup margin is the data arrival past the capture edge, a hold margin is
# the required time past the arrival, and a delay is the arrival itself.
proc worst_end {ends clock_name side} {
  set worst ""
  foreach path_end $ends {
    set clock [get_property $path_end $side]
    if {$clock eq "" || [get_name $clock] ne $clock_name} {
      continue
    }
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set table [open $::env(VIEW_PORT_TIMING) w]
puts $table [format "%-22s %-9s %-9s %-5s %10s" pin clock kind edge ps]

# ------------------------------------------------------------------------------
# Input checks
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs

  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay max \
        -group_path_count 20 -endpoint_path_count 1]
      set worst [worst_end $ends $clock_name endpoint_clock]
      if {$worst ne ""} {
        set margin [expr {[get_property $worst arrival] - [get_property $worst required] + $period}]
        puts $table [format "%-22s %-9s %-9s %-5s %10.2f" $name $clock_name setup $edge $margin]
      }
      set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay min \
        -group_path_count 20 -endpoint_path_count 1]
      set worst [worst_end $ends $clock_name endpoint_clock]
      if {$worst ne ""} {
        set margin [expr {[get_property $worst required] - [get_property $worst arrival]}]
        puts $table [format "%-22s %-9s %-9s %-5s %10.2f" $name $clock_name hold $edge $margin]
      }
    }
  }

  unset_input_delay -clock $clock $inputs
}

# ------------------------------------------------------------------------------
# Clock to output
# ------------------------------------------------------------------------------

# The view's checks hold the block's derates, while its delay arcs are
# written underated for the top's derates to act on. The delays are therefore
# timed with every derate at 1.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram*]

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_output_delay 0 -clock $clock $outputs

  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side kind} {max delay_max min delay_min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side \
          -group_path_count 20 -endpoint_path_count 1]
        set worst [worst_end $ends $clock_name startpoint_clock]
        if {$worst ne ""} {
          puts $table [format "%-22s %-9s %-9s %-5s %10.2f" $name $clock_name $kind $edge \
            [get_property $worst arrival]]
        }
      }
    }
  }

  unset_output_delay -clock $clock $outputs
}
close $table
