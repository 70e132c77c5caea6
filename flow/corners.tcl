# ==============================================================================
# corners.tcl : ASAP7 Liberty of the SS, TT and FF corners
# ==============================================================================

# The caller sets timing_corners, a list of SS, TT and FF. The macros have
# only a typical view, which stands in at every corner.
proc corner_lib_files {corner} {
  global lib_dir macro_masters
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach lib_file [corner_lib_files $corner] {
    read_liberty -corner $corner $lib_file
  }
}

if {[ord::get_db_tech] eq "NULL"} {
  read_lef $tech_lef
  foreach lef_file $lef_files {
    read_lef $lef_file
  }
}

source $platform/setRC.tcl

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
# Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}
