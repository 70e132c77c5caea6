# ==============================================================================
# route.tcl : global route, repair, fill, detailed route
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
read_db $results/3_cts.odb
set timing_corners {SS FF}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

set setup_margin $route_setup_margin
set hold_margin  $route_hold_margin

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

source [file join [file dirname [info script]] vt_report.tcl]
vt_report route

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF holds no antenna rules, so this check passes by
# construction and no diode cell exists to repair with
check_antennas -report_file $reports/antenna.txt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, so the router sees its rails
set fill_masters {}
foreach vt $fill_vts {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters

# The filler placer matches each gap's implant to its neighbours, so a single
# threshold fails where a gap meets another (DPL-0050). Where fill_final_vt
# names one, the fill and decap cells take that threshold's twin afterwards:
# the twins have the same outline and metal.
if {$fill_final_vt ne ""} {
  set fill_swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^((FILLER|DECAP)[^_]*_ASAP7_75t_)(L|R|SL)$} $master -> stem kind vt]
        && $vt ne $fill_final_vt} {
      $inst swapMaster [[ord::get_db] findMaster $stem$fill_final_vt]
      incr fill_swapped
    }
  }
  puts "fill: $fill_swapped fill and decap cells swapped to threshold $fill_final_vt"
}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_time_limit 3600

detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit \
  -verbose 1

write_db  $results/4_route.odb
write_def $results/4_route.def
