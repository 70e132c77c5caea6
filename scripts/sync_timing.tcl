# ==============================================================================
# sync_timing.tcl : routed timing of each synchronizer's second stage
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
read_db $::env(SYNC_DB)
set timing_corners {SS TT FF}
if {[info exists ::env(SYNC_CORNER)]} {
  set timing_corners [list $::env(SYNC_CORNER)]
}
source [file join [file dirname [info script]] .. flow corners.tcl]
read_spef $::env(SYNC_SPEF)

set ::clock_tree_built 0
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The settling window is a physical time, so derates and uncertainty, which
# are margins of the sign-off, are taken off
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

proc report_value {text label where} {
  if {![regexp "\n\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+$label\\s*\n" $text -> value]} {
    error "sync timing: no '$label' in the report of $where:\n$text"
  }
  return $value
}

proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "sync timing: no rising clock arrival at [get_full_name $pin] at $corner:\n$text"
  }
  return $late
}

proc is_register {cell} {
  expr {[llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]] == 1}
}

# ------------------------------------------------------------------------------
# Stage pairs
# ------------------------------------------------------------------------------

# The first stage of dpd_sync and dpd_reset_sync is named meta, the second
# q or held
set pairs {}
foreach first [get_cells {*.meta$*}] {
  set name [get_full_name $first]
  if {![regexp {^(.*)\.meta\$} $name -> prefix] || ![is_register $first]} {
    continue
  }
  set second {}
  foreach cell [get_cells -quiet [list "$prefix.q\$*" "$prefix.held\$*"]] {
    if {[is_register $cell]} {
      lappend second $cell
    }
  }
  if {[llength $second] != 1} {
    error "sync timing: $name has [llength $second] second stages"
  }
  lappend pairs $prefix $first $second
}
if {[llength $pairs] == 0} {
  error "sync timing: no synchronizer found"
}

# ------------------------------------------------------------------------------
# Meta to second stage at each corner
# ------------------------------------------------------------------------------

set table [open $::env(SYNC_TABLE) w]
puts $table [join {synchronizer clock period_ps first first_master second second_master corner \
  clock_to_q_ps path_ps setup_ps hold_ps skew_ps settle_ps} "\t"]

foreach {prefix first second} $pairs {
  set clock_pin [get_pins -of_objects $first -filter "is_register_clock == 1"]
  set data_pin  [get_pins -of_objects $second -filter "name == D"]
  if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
    error "sync timing: no clock pin on [get_full_name $first] or no D pin on [get_full_name $second]"
  }

  foreach corner $timing_corners {
    set where "$prefix at $corner"
    set path_end [lindex [find_timing_paths -from $clock_pin -to $data_pin -path_delay max \
      -scene $corner] 0]
    if {$path_end eq ""} {
      error "sync timing: no path in $where"
    }
    set clock [get_property $path_end endpoint_clock]
    set period [get_property $clock period]
    set points [get_property $path_end points]
    set launch [rising_arrival $clock_pin $corner]
    set output_arrival [get_property [lindex $points 0] arrival]
    set data_arrival [get_property [lindex $points end] arrival]

    with_output_to_variable text {report_checks -from $clock_pin -to $data_pin -path_delay max \
      -scene $corner -format full_clock_expanded -digits 3}
    set setup [report_value $text "library setup time" $where]
    with_output_to_variable text {report_checks -from $clock_pin -to $data_pin -path_delay min \
      -scene $corner -format full_clock_expanded -digits 3}
    set hold [report_value $text "library hold time" $where]

    # The setup line is printed as it enters the required time, negative
    set setup [expr {-$setup}]
    set settle [get_property $path_end slack]
    set capture [expr {[get_property $path_end required] + $setup}]
    puts $table [join [list $prefix [get_name $clock] [format %.1f $period] \
      [get_full_name $first] [get_property $first ref_name] \
      [get_full_name $second] [get_property $second ref_name] $corner \
      [format %.2f [expr {$output_arrival - $launch}]] \
      [format %.2f [expr {$data_arrival - $output_arrival}]] \
      [format %.2f $setup] [format %.2f $hold] \
      [format %.2f [expr {$capture - $period - $launch}]] [format %.2f $settle]] "\t"]
  }
}
close $table
puts "sync timing: [expr {[llength $pairs] / 3}] synchronizers"
