# ==============================================================================
# worst_endpoints.tcl : ten worst setup and hold endpoints
# ==============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db   $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

set count 10
if {[info exists ::env(ENDPOINT_COUNT)]} {
  set count $::env(ENDPOINT_COUNT)
}

# ------------------------------------------------------------------------------
# Endpoints by slack
# ------------------------------------------------------------------------------

set table [open $::env(ENDPOINT_REPORT) w]
puts $table [format "%-6s %-8s %-5s %-10s %10s  %s" mode corner check clock "slack ps" endpoint]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] < $count} {
    error "only [llength $ends] $check endpoints found"
  }
  foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
    set pin [get_property $path_end endpoint]
    set clock [get_property $path_end endpoint_clock]
    puts $table [format "%-6s %-8s %-5s %-10s %10.1f  %s" $::env(VIEW_MODE) $::env(VIEW_CORNER) \
      $check [get_name $clock] [get_property $path_end slack] [get_full_name $pin]]
  }
}
close $table
