# ==============================================================================
# shift_sdc.tcl : shift-mode SDC of the block
# ==============================================================================

set ::env(VIEW_CORNER) SS
source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(VIEW_DB)

# Written with the tree in place, so that the port delays keep their
# reference pins as in the functional SDC
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
write_sdc $::env(VIEW_SDC)
