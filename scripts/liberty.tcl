# ==============================================================================
# liberty.tcl : timing view of the block in one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] corner_libraries.tcl]
read_db   $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The view is written without set_driving_cell, to avoid counting the top
# level's own driver twice
set ::writing_timing_view 1
set ::clock_tree_built    1
read_sdc $::env(VIEW_MODE_SDC)

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name pensford_dpd $::env(VIEW_LIB)
