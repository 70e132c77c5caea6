# ==============================================================================
# port_registers.tcl : port registers against the mean clk arrival
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
read_db $::env(PORT_DB)
set timing_corners {SS TT FF}
source [file join [file dirname [info script]] .. flow corners.tcl]
read_spef $::env(PORT_SPEF)

# Only the port paths are needed here, not the budgets' reference pin, so
# the SDC is read as before the tree and the clocks are propagated by hand.
# This keeps the mean arrival from being measured twice.
set ::clock_tree_built 0
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set limit   $::env(PORT_LIMIT)
set clock   clk
set corners $timing_corners
set ports   {fwd_in_* fb_in_* fwd_out_*}

# Midway between early and late, as the port budgets count it
proc arrival {pin corner} {
  global clock
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "port registers: no rising $clock arrival at [get_full_name $pin] at $corner:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}

# ------------------------------------------------------------------------------
# Mean arrival at the registers
# ------------------------------------------------------------------------------

# Macros and clock gates are no sinks of the tree and are left out
set sinks 0
foreach corner $corners {
  set sum($corner) 0.0
}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  foreach corner $corners {
    set sum($corner) [expr {$sum($corner) + [arrival $pin $corner]}]
  }
  incr sinks
}
if {$sinks == 0} {
  error "port registers: no register on $clock"
}
foreach corner $corners {
  set mean($corner) [expr {$sum($corner) / $sinks}]
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

# {port kind clock_pin ...}: the first register of each input and the last
# of each output, every one that a timed path of the port reaches
set found {}
foreach name [lsort -dictionary [lmap port [get_ports $ports] {get_full_name $port}]] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set kind first
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1]
  } else {
    set kind last
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint]
  }
  set pins {}
  foreach path_end $ends {
    if {$kind eq "first"} {
      if {[get_name [get_property $path_end endpoint_clock]] ne $clock} {
        continue
      }
      set pin [get_property $path_end endpoint_clock_pin]
    } else {
      if {[get_name [get_property $path_end startpoint_clock]] ne $clock} {
        continue
      }
      set inst [[get_property $path_end startpoint] instance]
      set pin [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    }
    if {[llength $pin] != 1} {
      error "port registers: no single clock pin on the path of $name"
    }
    if {[get_full_name $pin] ni [lmap known $pins {get_full_name $known}]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "port registers: $name has no timed path to a $clock register"
  }
  lappend found $name $kind $pins
}

# ------------------------------------------------------------------------------
# Table and check
# ------------------------------------------------------------------------------

set table [open $::env(PORT_REPORT) w]
puts $table [format "%-22s %10s" "database" [file tail $::env(PORT_DB)]]
puts $table [format "%-22s %10d" "$clock registers" $sinks]
foreach corner $corners {
  puts $table [format "%-22s %10.1f ps" "mean arrival $corner" $mean($corner)]
}
puts $table [format "%-22s %10.2f ps" "limit" $limit]
puts $table ""
puts $table [format "%-18s %-5s %4s %8s %8s %8s %8s  %s" \
  port kind regs "SS ps" "TT ps" "FF ps" "off ps" "worst register"]

set worst_offset 0.0
set worst_text ""
set faults {}
foreach {name kind pins} $found {
  set port_offset -1.0
  foreach pin $pins {
    set offset 0.0
    set times {}
    foreach corner $corners {
      set time [arrival $pin $corner]
      lappend times $time
      set offset [expr {max($offset, abs($time - $mean($corner)))}]
    }
    set register [get_full_name [$pin instance]]
    if {$offset > $port_offset} {
      set port_offset $offset
      set port_times $times
      set port_register $register
    }
    if {$offset > $limit} {
      lappend faults [format "%s %s register %s is %.2f ps off the mean" $name $kind $register $offset]
    }
  }
  puts $table [format "%-18s %-5s %4d %8.1f %8.1f %8.1f %8.2f  %s" $name $kind [llength $pins] \
    {*}$port_times $port_offset $port_register]
  if {$port_offset > $worst_offset} {
    set worst_offset $port_offset
    set worst_text "$name $port_register"
  }
}

puts $table ""
puts $table [format "%-22s %10.2f ps   %s" "worst offset" $worst_offset $worst_text]
foreach fault $faults {
  puts $table "FAIL  $fault"
}
close $table

if {[llength $faults]} {
  error "port registers: [llength $faults] over the limit of [format %.2f $limit] ps, first [lindex $faults 0]"
}
puts "port registers: worst offset [format %.2f $worst_offset] ps, within [format %.2f $limit] ps"
