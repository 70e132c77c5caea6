# ==============================================================================
# picture.tcl : PNG of the placed layout
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef_file $lef_files {
  read_lef $lef_file
}
read_def $::env(PICTURE_DEF)

# Supply wires and the cells' own metal hide the placement at this size, so
# only cell outlines, macros and pins are drawn
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/V0 Layers/V1} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE_PNG)
