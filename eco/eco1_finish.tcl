# ==============================================================================
# eco1_finish.tcl : database, netlist and parasitics of the ECO layout
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
set timing_corners {SS FF}
source [file join [file dirname [info script]] .. flow corners.tcl]

read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow modes.tcl]

check_placement -verbose
set faults [check_wiring -verbose]
if {$faults != 0} {
  error "ECO: check_wiring finds $faults faults"
}
detailed_route -check_only -output_drc $reports/final_drc.rpt

set physical_masters [list $tap_master]
foreach master [$block getMasters] {
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend physical_masters [$master getName]
  }
}

write_db      $results/6_final.odb
write_verilog -remove_cells $physical_masters $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
