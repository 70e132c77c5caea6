# ==============================================================================
# abstract.tcl : LEF abstract, netlist and SDC of the block
# ==============================================================================

set ::env(VIEW_CORNER) SS
source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(VIEW_DB)

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the top
# routes across it on M8 and M9 only where the grid leaves room
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no function and no simulation model
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
write_sdc $::env(VIEW_SDC)
