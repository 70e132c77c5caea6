# ==============================================================================
# eco3_vt.tcl : threshold shares of the release 1.5 layout
# ==============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow vt_report.tcl]
read_db $results/6_final.odb

vt_report swap
