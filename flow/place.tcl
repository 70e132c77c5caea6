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

foreach supply {VDD VSS} {
  check_power_grid -net $supply
}

write_db      $results/2_place.odb
write_def     $results/2_place.def
write_verilog -remove_cells [list $tap_master] $results/2_place.v
