# ==============================================================================
# cts.tcl : clock trees, timing repair at SS and FF
# ==============================================================================

source [file join [file dirname [info script]] config.tcl]
read_db $results/2_place.odb
set timing_corners {SS FF}
source [file join [file dirname [info script]] corners.tcl]
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their pins are taken off clk here and hung on the
# register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Clock inputs and the ports under case analysis are left out
buffer_ports

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# M6 has the lowest resistance of the routing layers in the kit's RC
# (11.9 ohm/um, against 19.3 on M5 and 51.4 for the default clock wire).
set_wire_rc -clock -layer M6

set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew    40

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew

# The tree builder can leave a clock of a few registers without a tree, which
# sign-off refuses. A buffer at the port mends that.
set apb_root [$block findNet apb_pclk]
if {[llength [$apb_root getITerms]] > 1} {
  insert_buffer -net apb_pclk -buffer_cell BUFx8_ASAP7_75t_L \
    -buffer_name apb_clkbuf -net_name apb_clk_root
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A leaf buffer of clk whose path from the port passes no clock gate
proc ungated_leaf {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
}

# A leaf drives register clock pins. Names are no guide, since the builder
# also calls some upper buffers leaves.
proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [drives_registers $inst] && [ungated_leaf $inst]} {
    lappend leaf_buffers $inst
  }
}

# Each SRAM gets a buffer of its own, fed from the net above the nearest leaf
# buffer, so that it is clocked with the registers around it.
set sram_buffer BUFx8_ASAP7_75t_L
set index 0
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e12
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  $pin connect [[$nearest findITerm A] getNet]
  set pin_name "[[$pin getInst] getName]/clk"
  insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$index -net_name clk_sram_$index
  incr index
}

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] modes.tcl]

# ------------------------------------------------------------------------------
# Repair at SS and FF
# ------------------------------------------------------------------------------

# The SRAM inputs need 50 ps of hold by their Liberty, which is met here like
# any other check, at both corners. The setup margin keeps the sign-off slack
# of the frozen RTL's first routed pass (+39.3 ps at SS).
set setup_margin $cts_setup_margin
set hold_margin  $cts_hold_margin

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] vt_report.tcl]
vt_report cts

estimate_parasitics -placement
report_clock_latency -clock clk
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db  $results/3_cts.odb
write_def $results/3_cts.def
