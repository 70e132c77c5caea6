# ==============================================================================
# eco2_finish.tcl : swapped database, netlist and parasitics
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] eco2_twins.tcl]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

read_twins $::env(ECO_TWINS)
set count [apply_swaps $block [read_swaps $::env(ECO_SWAPS)]]
puts "swap: $count instances take their threshold twin"

# ------------------------------------------------------------------------------
# Checks and outputs
# ------------------------------------------------------------------------------

check_placement -verbose
set faults [check_wiring -verbose]
if {$faults != 0} {
  error "swap: check_wiring finds $faults faults"
}

set physical_masters [list $tap_master]
foreach master [$block getMasters] {
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend physical_masters [$master getName]
  }
}

write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $physical_masters $results/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
