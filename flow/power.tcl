# ==============================================================================
# power.tcl : VDD and VSS grid from M1 rails to M9 pins
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M8 and M9 straps become the block's supply pins, for the top's straps
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset

# The supply pins reach the die edges, so M9 joins across the stack by
# abutment and the top's grid meets M8 at the west and east edges
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the deck's cut spacing (V6, V7, V8)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# A table draws about 3.4 mW and a store about 4.8 mW on the workload, many
# times the density of the logic. Each macro therefore gets its own M5, M6
# and M7 straps, dense enough to take the current of its M4 stripes straight
# up to the M8 straps, which cross every macro at their pitch.
foreach {grid cells m6_m7_pitch} [list tables $table_master $table_m6_m7_pitch \
                                       stores $store_master $store_m6_m7_pitch] {
  define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE -halo 0
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -pitch $macro_m5_pitch \
    -offset $macro_strap_offset
  add_pdn_stripe -grid $grid -layer M6 -width $m6_width -pitch $m6_m7_pitch \
    -offset $macro_strap_offset
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -pitch $m6_m7_pitch \
    -offset $macro_strap_offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
}

pdngen
