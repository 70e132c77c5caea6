# ==============================================================================
# eco1_picture.tcl : picture of the ECO's nets over the held layout
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
read_lef $tech_lef
foreach lef_file $lef_files {
  read_lef $lef_file
}
read_def $::env(PICTURE_DEF)

set in [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $in]] "\n"]
close $in
foreach name $nets {
  select -type Net -name $name -highlight 0
}

# The stretch from the branch sum to the register file
set area {48 4 128 68}
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
save_image -width 2000 -area $area {*}$hidden $::env(PICTURE_PNG)
