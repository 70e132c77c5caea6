# ==============================================================================
# eco1_edit.tcl : output clip flag and ID revision on the spare cells
# ==============================================================================

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

set touched_nets {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
    lappend ::touched_nets [$net getName]
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# Moves one pin onto a net; the nets on both sides are rerouted. Spare cells
# stay dont_touch once wired.
proc wire_pin {inst_name pin net} {
  set inst  [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

# ------------------------------------------------------------------------------
# Signals of the 1.1 netlist
# ------------------------------------------------------------------------------

# Clamp conditions of the S13 saturation, from sum bits 33 to 27
set above_re   [find_net net2029]
set below_re   [find_net _033096_]
set above_im   [find_net net2031]
set below_im   [find_net _033111_]

# S12 valid, and the core reset (asserted high) near the flag and near the
# register file
set valid_n         [pin_net {u_fwd.u_sum.valid_pipe\[7\]$_SDFF_PP0_} QN]
set reset_flag      [find_net net3092]
set reset_registers [find_net net3121]

# Register access decode, each a product of the state, address, direction,
# init_done and reset flops:
#   read_status    S_DECODE, init_done, read, no reset, index 2
#   write_status_n not (S_DECODE, write, index 2)
#   address_high   address bits 13 to 8 at 0
#   address_low    address bits 7 to 2 at 0
#   decode_read    S_DECODE and read
set read_status    [find_net _066850_]
set write_status_n [find_net _066234_]
set address_high   [find_net _038194_]
set address_low    [find_net _038564_]
set decode_read    [find_net net5641]
set address_0      [find_net _019855_]
set address_1      [find_net _019856_]
set init_pending   [find_net _020346_]
set wdata_7_n      [pin_net {u_apb.u_cdc.reg_wdata\[7\]$_DFFE_PP_} QN]

# Next state of the read data bits 7 to 9, as 1.1 builds it
set rdata_7_flop {u_regs.reg_rdata\[7\]$_SDFFE_PP0P_}
set rdata_8_flop {u_regs.reg_rdata\[8\]$_SDFFE_PP0P_}
set rdata_9_flop {u_regs.reg_rdata\[9\]$_SDFFE_PP0P_}
set rdata_7_old  [pin_net $rdata_7_flop D]
set rdata_8_old  [pin_net $rdata_8_flop D]
set rdata_9_old  [pin_net $rdata_9_flop D]

# Scan chain ECO_CHAIN between group_re[0][12] and group_re[0][14], beside
# group 10
set chain_from {u_fwd.u_sum.group_re\[0\]\[12\]$_DFF_P_}
set chain_to   {u_fwd.u_sum.group_re\[0\]\[14\]$_DFF_P_}
set chain_net  [pin_net $chain_from QN]
if {[[[find_inst $chain_to] findITerm SI] getNet] ne $chain_net} {
  error "ECO: $chain_to does not follow $chain_from on the chain"
}
set scan_enable [pin_net $chain_from SE]

# ------------------------------------------------------------------------------
# Flag register and its detection, spare groups 10 and 11
# ------------------------------------------------------------------------------

set flag_n       [new_net eco1_out_clip_n]
set flag_d       [new_net eco1_out_clip_d]
set clip_re_n    [new_net eco1_clip_re_n]
set clip_im_n    [new_net eco1_clip_im_n]
set clip         [new_net eco1_clip]
set valid        [new_net eco1_valid]
set flag_kept    [new_net eco1_out_clip_kept]
set flag_next_n  [new_net eco1_out_clip_next_n]
set clear        [new_net eco1_out_clip_clear]

set flag spare_10_flop0
wire_pin $flag D   $flag_d
wire_pin $flag SI  $chain_net
wire_pin $flag SE  $scan_enable
wire_pin $flag QN  $flag_n
wire_pin $chain_to SI $flag_n

wire_pin spare_10_gate0_2 A $above_re
wire_pin spare_10_gate0_2 B $below_re
wire_pin spare_10_gate0_2 Y $clip_re_n

wire_pin spare_11_gate0_2 A $above_im
wire_pin spare_11_gate0_2 B $below_im
wire_pin spare_11_gate0_2 Y $clip_im_n

wire_pin spare_10_gate0_0 A $clip_re_n
wire_pin spare_10_gate0_0 B $clip_im_n
wire_pin spare_10_gate0_0 Y $clip

wire_pin spare_11_gate1_0 A $valid_n
wire_pin spare_11_gate1_0 Y $valid

# Set wins over the clearing write; the reset goes through D
wire_pin spare_10_gate0_3 A $flag_n
wire_pin spare_10_gate0_3 B $clear
wire_pin spare_10_gate0_3 Y $flag_kept

wire_pin spare_10_gate1_3 A1 $valid
wire_pin spare_10_gate1_3 A2 $clip
wire_pin spare_10_gate1_3 B  $flag_kept
wire_pin spare_10_gate1_3 Y  $flag_next_n

wire_pin spare_11_gate0_3 A $reset_flag
wire_pin spare_11_gate0_3 B $flag_next_n
wire_pin spare_11_gate0_3 Y $flag_d

# ------------------------------------------------------------------------------
# Clearing write, spare group 26
# ------------------------------------------------------------------------------

wire_pin spare_26_gate0_2 A $write_status_n
wire_pin spare_26_gate0_2 B $wdata_7_n
wire_pin spare_26_gate0_2 Y $clear

# ------------------------------------------------------------------------------
# ID read decode, spare groups 27 and 20
# ------------------------------------------------------------------------------

set address_word [new_net eco1_address_word]
set id_part_1_n  [new_net eco1_id_part_1_n]
set id_part_2_n  [new_net eco1_id_part_2_n]
set id_left      [new_net eco1_id_left]
set id_right     [new_net eco1_id_right]

wire_pin spare_27_gate0_2 A $address_0
wire_pin spare_27_gate0_2 B $address_1
wire_pin spare_27_gate0_2 Y $address_word

wire_pin spare_27_gate0_0 A $address_high
wire_pin spare_27_gate0_0 B $decode_read
wire_pin spare_27_gate0_0 Y $id_part_1_n

wire_pin spare_27_gate0_1 A $address_word
wire_pin spare_27_gate0_1 B $address_low
wire_pin spare_27_gate0_1 Y $id_part_2_n

wire_pin spare_27_gate0_3 A $id_part_1_n
wire_pin spare_27_gate0_3 B $id_part_2_n
wire_pin spare_27_gate0_3 Y $id_left

wire_pin spare_20_gate0_2 A $init_pending
wire_pin spare_20_gate0_2 B $reset_registers
wire_pin spare_20_gate0_2 Y $id_right

# ------------------------------------------------------------------------------
# Read data bits 9, 8 and 7
# ------------------------------------------------------------------------------

set rdata_9_n     [new_net eco1_rdata_9_n]
set rdata_9_new   [new_net eco1_rdata_9_d]
set rdata_8_inv   [new_net eco1_rdata_8_n]
set rdata_8_new   [new_net eco1_rdata_8_d]
set rdata_7_inv   [new_net eco1_rdata_7_n]
set rdata_7_new   [new_net eco1_rdata_7_d]
set read_status_n [new_net eco1_read_status_n]

# Bit 9 set on an ID read
wire_pin spare_27_gate1_3 A1 $id_left
wire_pin spare_27_gate1_3 A2 $id_right
wire_pin spare_27_gate1_3 B  $rdata_9_old
wire_pin spare_27_gate1_3 Y  $rdata_9_n
wire_pin spare_27_gate1_0 A  $rdata_9_n
wire_pin spare_27_gate1_0 Y  $rdata_9_new
wire_pin $rdata_9_flop D $rdata_9_new

# Bit 8 cleared on an ID read
wire_pin spare_20_gate1_0 A  $rdata_8_old
wire_pin spare_20_gate1_0 Y  $rdata_8_inv
wire_pin spare_20_gate1_3 A1 $id_left
wire_pin spare_20_gate1_3 A2 $id_right
wire_pin spare_20_gate1_3 B  $rdata_8_inv
wire_pin spare_20_gate1_3 Y  $rdata_8_new
wire_pin $rdata_8_flop D $rdata_8_new

# Bit 7 takes the flag on a STATUS read
wire_pin spare_27_gate1_1 A  $read_status
wire_pin spare_27_gate1_1 Y  $read_status_n
wire_pin spare_20_gate1_1 A  $rdata_7_old
wire_pin spare_20_gate1_1 Y  $rdata_7_inv
wire_pin spare_20_gate1_4 A1 $read_status_n
wire_pin spare_20_gate1_4 A2 $flag_n
wire_pin spare_20_gate1_4 B  $rdata_7_inv
wire_pin spare_20_gate1_4 Y  $rdata_7_new
wire_pin $rdata_7_flop D $rdata_7_new

# ------------------------------------------------------------------------------
# Nets to reroute and spares used
# ------------------------------------------------------------------------------

# A rerouted net must have no wiring above M5, since M6 to M9 stay as made
set upper_layers {M6 M7 M8 M9}
set shape [odb::dbShape]
foreach name $touched_nets {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact $upper_layers $layer] >= 0} {
      error "ECO: net $name has wiring on $layer"
    }
  }
  odb::dbWire_destroy $wire
}

set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match eco1_* [$net getName]]} {
      lappend used $name
      break
    }
  }
}

set out [open $::env(ECO_NETS) w]
foreach name [lsort $touched_nets] {
  puts $out $name
}
close $out

set out [open $::env(ECO_SPARES) w]
foreach name [lsort $used] {
  puts $out "$name  # [[[$block findInst $name] getMaster] getName]"
}
close $out

# Chain table of the stitch, with the flag flop on its chain
set in  [open $::env(ECO_CHAINS_IN)]
set out [open $::env(ECO_CHAINS_OUT) w]
set lengthened 0
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq $::env(ECO_CHAIN)} {
    set length [expr {[lindex $fields 2] + 1}]
    set line [format "%-6s %-9s %6d  %-40s %s" [lindex $fields 0] [lindex $fields 1] $length \
      [lindex $fields 3] [lindex $fields 4]]
    incr lengthened
  }
  puts $out $line
}
close $in
close $out
if {$lengthened != 1} {
  error "ECO: chain $::env(ECO_CHAIN) is not in $::env(ECO_CHAINS_IN)"
}

puts "ECO: [llength $used] spare cells used, [llength $touched_nets] nets to route"
write_db  $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
