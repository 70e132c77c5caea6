# ==============================================================================
# pins.tcl : west and east edge pins on M4
# ==============================================================================

proc on_track {y} {
  global m4_pitch m4_offset
  return [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
}

proc bus {name width {first 0}} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= $first} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc put_pin {name x y} {
  global pin_layer pin_length pin_width pin_y
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
    -pin_size [list $pin_length $pin_width]
  set pin_y($name) $y
}

# A pin is placed by its centre, so each stands half its length inside the
# edge and ends flush with it
set west [expr {$pin_length / 2.0}]
set east [expr {$die_w - $pin_length / 2.0}]
set y_middle [on_track [expr {$die_h / 2.0}]]

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# Forward stream in the north band, top down
set y [on_track [expr {$die_h - $band_inset}]]
foreach name [concat fwd_in_tvalid [bus fwd_in_tdata 32]] {
  put_pin $name $west $y
  set y [expr {$y - $bus_pin_pitch}]
}
set forward_bottom [expr {$y + $bus_pin_pitch}]

# Feedback stream in the south band, bottom up
set y [on_track $band_inset]
foreach name [concat fb_in_tvalid [bus fb_in_tdata 32]] {
  put_pin $name $west $y
  set y [expr {$y + $bus_pin_pitch}]
}
set feedback_top [expr {$y - $bus_pin_pitch}]

# Clock at the middle, APB and test pins around it
put_pin clk $west $y_middle

set north_group [concat [bus apb_pwdata 32] [bus apb_paddr 14] \
  apb_psel apb_penable apb_pwrite apb_pclk apb_presetn]
set y $y_middle
foreach name [lreverse $north_group] {
  set y [expr {$y + $pin_pitch}]
  put_pin $name $west $y
}
if {$y >= $forward_bottom} {
  error "APB pins reach the forward band at y = $y"
}

set south_group [concat rst_n scan_en test_mode [bus apb_prdata 32] \
  apb_pready apb_pslverr [bus scan_in 16]]
set y $y_middle
foreach name $south_group {
  set y [expr {$y - $pin_pitch}]
  put_pin $name $west $y
}
if {$y <= $feedback_top} {
  error "test pins reach the feedback band at y = $y"
}

# ------------------------------------------------------------------------------
# East edge
# ------------------------------------------------------------------------------

# Each output bit leaves at the height of its input bit
put_pin fwd_out_tvalid $east $pin_y(fwd_in_tvalid)
for {set i 0} {$i < 32} {incr i} {
  put_pin "fwd_out_tdata\[$i\]" $east $pin_y(fwd_in_tdata\[$i\])
}

set y $y_middle
foreach name [bus scan_out 16] {
  set y [expr {$y - $pin_pitch}]
  put_pin $name $east $y
}
