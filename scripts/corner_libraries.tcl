# ==============================================================================
# corner_libraries.tcl : ASAP7 Liberty of one corner
# ==============================================================================

# Same cell groups and Vt flavours as the layout, at the corner in
# VIEW_CORNER (SS, TT or FF). Where the PDK has two releases of a group, the
# older one is taken, as the platform does.
set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      error "no $group $vt Liberty at corner $corner"
    }
    lappend corner_lib_files [lindex $found 0]
  }
}

# The SRAM views are typical only, so every corner takes them
foreach master {fakeram7_64x28 fakeram_256x64} {
  lappend corner_lib_files $lib_dir/$master.lib
}

foreach lib_file $corner_lib_files {
  read_liberty $lib_file
}
