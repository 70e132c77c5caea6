# ==============================================================================
# finish.tcl : final database, DEF, netlist and parasitics
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
read_db $results/4_route.odb
set timing_corners {SS FF}
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

global_connect
check_placement -verbose
foreach supply {VDD VSS} {
  check_power_grid -net $supply
}
detailed_route -check_only -output_drc $reports/final_drc.rpt

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

set physical_masters [list $tap_master]
foreach master [$block getMasters] {
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend physical_masters [$master getName]
  }
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $physical_masters $results/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
