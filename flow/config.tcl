# ==============================================================================
# config.tcl : layout settings of pensford_dpd by stage
# ==============================================================================

set design      pensford_dpd
set platform    $::env(FLOW_HOME)/platforms/asap7
set results     $::env(PNR_DIR)
set reports     $::env(PNR_DIR)/reports
set netlist     $::env(NETLIST)
set func_sdc    $::env(FUNC_SDC)

# ------------------------------------------------------------------------------
# Libraries (SS, 0.63 V, 100 C)
# ------------------------------------------------------------------------------

set lib_dir     $platform/lib/NLDM
set lib_files   {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend lib_files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
set macro_masters {fakeram7_64x28 fakeram_256x64}
foreach master $macro_masters {
  lappend lib_files $lib_dir/$master.lib
}

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set lef_files   {}
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform/lef/$master.lef
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site              asap7sc7p5t
set row_height        0.270
set site_width        0.054
# Outline frozen for the column: the die height of 103.680 um is a whole
# number of rows, M4 tracks and M8 tracks (a multiple of 2.160 um), so every
# instance abutted at the die height keeps the grid of the one below. The
# 1.080 um margin gives 2.5:1 and 53.9% starting utilization on that grid.
set core_sites        4760
set core_rows         376
set max_start_util    0.58
set aspect            2.5
set core_margin       1.080
set macro_step_y      2.160
set table_gap         0.144
set macro_step_x      0.432
set macro_halo        1.080
# The store channel leaves 14.256 um of rows between the two halos, just over
# the 14 um below which a row piece is removed for want of a tap.
set store_channel     16.416
set store_pair_gap    21.600
set table_column_x    0.333
set table_master      fakeram7_64x28
set store_master      fakeram_256x64

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25
set row_min_width     14.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# M4 runs horizontally, so it reaches the west and east edges straight.
set pin_layer         M4
set pin_length        0.084
set pin_width         0.024
set m4_pitch          0.048
set m4_offset         0.012
set bus_pin_pitch     0.480
set pin_pitch         0.336
set band_inset        4.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width        0.018
set m5_width          0.120
set m5_spacing        0.072
set m5_pitch          5.400
set m5_offset         0.300
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.400
set m6_offset         0.513
set m7_width          0.544
set m7_pitch          21.600
set m7_offset         2.000
set m8_width          1.600
# M8 repeats at a divisor of the die height (72 M8 tracks), centred on a
# track, so its pins keep one pitch through the column
set m8_pitch          5.760
set m8_offset         0.956
set m9_width          1.600
set m9_pitch          21.600
set m9_offset         6.000
set macro_m5_pitch    2.160
set macro_strap_offset 0.300
set table_m6_m7_pitch 2.160
set store_m6_m7_pitch 4.320
set m6_m7_cut_pitch   0.078
set m7_m8_cut_pitch   0.078
set m8_m9_cut_pitch   0.114

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains       16
set apb_chain         15
set scan_twins        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage  {*.meta*}
set scan_en_port      scan_en
set scan_en_buffer    BUFx6f_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density     0.62

# ------------------------------------------------------------------------------
# Repair margins (ps) and global-route adjustment
# ------------------------------------------------------------------------------

set cts_setup_margin    45
set cts_hold_margin     10
set route_setup_margin  40
set route_hold_margin   10
set route_adjustment    0.25

# ------------------------------------------------------------------------------
# Threshold plan
# ------------------------------------------------------------------------------

# The specification's limit on SLVT cells, checked after each repair stage
set slvt_max_share      0.28
# Thresholds of the fill and decap masters that the filler placer may use,
# and the one they all take afterwards (none: they keep the placer's choice)
set fill_vts            {L R SL}
set fill_final_vt       ""

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# About 1% of the cells, in groups of ten gates and two flops on a 12 x 6 grid
set spare_columns       12
set spare_rows          6
set spare_macro_margin  3.0
set spare_gate_sets     {
  {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R}
  {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI21x1_ASAP7_75t_R
   OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R}
}
set spare_flops         2
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_clock         clk

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# Ohms a square, or a cut, from the kit's resistance per micron at minimum
# width; M8 and M9 take M7's value
set ir_ohms {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401
  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2
  V8 6.3
}
set supply_volts      0.70
set ir_source_layers  {M9}
set ir_input_activity 0.1
# Workload power at TT in the last whole sign-off run (r04)
set ir_workload_mw    60.2
set macro_watts       {fakeram7_64x28 0.6e-3 fakeram_256x64 2.0e-3}

# ------------------------------------------------------------------------------
# A second grade's settings, read last
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOW_OVERLAY)] && $::env(FLOW_OVERLAY) ne ""} {
  source $::env(FLOW_OVERLAY)
}
