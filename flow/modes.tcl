# ==============================================================================
# modes.tcl : functional and shift constraints behind the tree
# ==============================================================================

# Port budgets follow the tree, through the mean arrival that the SDC reads
# once clock_tree_built is set. Shift mode gets its own scenes, so that
# repair sees the reset and scan paths that only it times.
set ::clock_tree_built 1
set shift_sdc $::env(SHIFT_SDC)

read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]

read_sdc -mode shift $shift_sdc
foreach corner $timing_corners {
  define_scene shift_$corner -mode shift -liberty [corner_lib_files $corner]
}
set_mode shift
set_propagated_clock [all_clocks]

set_mode func
