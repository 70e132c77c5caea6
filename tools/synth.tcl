# ==============================================================================
# synth.tcl : gatesyn script for the ASAP7 SS netlist
# ==============================================================================

# Mode flat writes the layout netlist and the stages that guide eqcheck, mode
# units keeps every module for the cell count of each unit.
lassign $argv mode out_dir sdc_file top num_branches
set rtl_files [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is read first, so it sets the time unit (ps) and gives the flops and
# clock buffers. The RVT sequential library is read only for the ICG cell
# that the clock gate wrapper instantiates.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram7_64x28.lef
read_lef -library $platform/lef/fakeram_256x64.lef

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop needs a scan twin (SDFH) for the swap after the floorplan, so
# DFFHQx4, the negative-edge flops and the latches are barred. DFFASRHQNx1
# has no twin either and is left for the reset synchronizers alone.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF*}
set_dont_use {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_dont_use {DFF*_ASAP7_75t_R}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$mode eq "units"} {
  set_keep_hierarchy -all
}

read_rtl -top $top -parameter NUM_BRANCHES=$num_branches $rtl_files
# The constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

# A grade may ask for more effort or another goal (SYNTH_OPTIONS, as the
# options of synthesize); the 1.0 GHz grade gives none
set synth_options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set synth_options $::env(SYNTH_OPTIONS)
}

# -figures {name value ..} in the options goes to the layout estimate, not to
# synthesize
set figures_at [lsearch -exact $synth_options -figures]
if {$figures_at >= 0} {
  set_layout_estimate -figures [lindex $synth_options $figures_at+1]
  set synth_options [lreplace $synth_options $figures_at $figures_at+1]
}

if {$mode eq "flat"} {
  synthesize {*}$synth_options -stages $out_dir/stages
  write_netlist $out_dir/$top.v
  report_results                 > $out_dir/synth_results.txt
  report_estimate -path_count 4  > $out_dir/synth_estimate.txt
  report_cell_usage              > $out_dir/synth_cells.txt
  report_check_types -violators  > $out_dir/synth_checks.txt
} else {
  synthesize
  write_netlist -flat -paths $out_dir/${top}_units.v
  report_results                 > $out_dir/units_results.txt
  report_cell_usage              > $out_dir/units_cells.txt
}
