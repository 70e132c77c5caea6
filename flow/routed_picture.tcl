# ==============================================================================
# routed_picture.tcl : PNG of the routed layout
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef_file $lef_files {
  read_lef $lef_file
}
read_def $::env(PICTURE_DEF)

# Supply straps cover the signal wires at this size, so they are left out
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width 2400 {*}$hidden $::env(PICTURE_PNG)
