# ==============================================================================
# place.tcl : global placement, scan stitch, detailed placement
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
read_db $results/1_floorplan.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $func_sdc
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Scan chains and scan_en tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# buffer_ports leaves scan_en out, as the functional constraints hold it at 0.
# Its port gets a buffer here, so that no scan-enable pin hangs on the port
# net and every one sees the delay of the tree that repair builds below it,
# which the hold check of shift mode needs against the late clk arrivals.
set scan_en_box [[lindex [[$block findBTerm $scan_en_port] getBPins] 0] getBBox]
set scan_en_at [list [expr {[$scan_en_box xMax] / double([$block getDbUnitsPerMicron]) + 2.0}] \
  [expr {([$scan_en_box yMin] + [$scan_en_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
insert_buffer -net $scan_en_port -buffer_cell $scan_en_buffer -location $scan_en_at \
  -buffer_name scan_en_root -net_name scan_en_tree

estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Incremental and detailed placement
# ------------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]

detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] vt_report.tcl]
vt_report place

foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

write_db      $results/2_place.odb
write_def     $results/2_place.def
write_verilog -remove_cells [list $tap_master] $results/2_place.v
