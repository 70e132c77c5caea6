# ==============================================================================
# libraries.tcl : ASAP7 SS timing views and LEF
# ==============================================================================

foreach lib_file $lib_files {
  read_liberty $lib_file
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
