# ==============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by location
# ==============================================================================

# Chains 0 to 14 take the clk flops in horizontal bands from north to south,
# chain 15 the apb_pclk flops. A chain runs west to east through three
# strips of its band, so it starts near scan_in and ends near scan_out.
# SDFH has only QN, so each stage inverts the shifted data.

# Clock port behind buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc connected {net} {
  return [expr {$net ne "NULL" && $net ne ""}]
}

# Removes a cell whose outputs nothing reads, then its drivers in turn
proc remove_if_unread {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![connected $net] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[connected $net] && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
        remove_if_unread [$iterm getInst]
      }
    }
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops through three strips of their band: west to east, back, and
# west to east again.
proc snake {flops} {
  set by_y [lsort -real -index 2 $flops]
  set count [llength $by_y]
  set ordered {}
  for {set strip 0} {$strip < 3} {incr strip} {
    set first [expr {$count * $strip / 3}]
    set last  [expr {$count * ($strip + 1) / 3 - 1}]
    set part [lsort -real -index 1 [lrange $by_y $first $last]]
    if {$strip == 1} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }
  return $ordered
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre_of $inst] x y
  set entry [list $inst $x $y]
  switch -- [clock_root [[$inst findITerm CLK] getNet]] {
    clk      { lappend core_flops $entry }
    apb_pclk { lappend apb_flops $entry }
    default  { error "scan flop [$inst getName] has no clock from a port" }
  }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

set core_chains [expr {$scan_chains - 1}]
set by_y [lsort -real -decreasing -index 2 $core_flops]
set count [llength $by_y]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$count * $chain / $core_chains}]
  set last  [expr {$count * ($chain + 1) / $core_chains - 1}]
  set members($chain) [snake [lrange $by_y $first $last]]
}
set members($apb_chain) [snake $apb_flops]

# A chain must not end on the first stage of a synchronizer, whose output
# can be metastable. Such a flop changes places with the one before it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order $members($chain)
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $sync_first_stage [[lindex $order $end 0] getName]]} {
    set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
    incr end -1
  }
  set members($chain) $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set db [ord::get_db]
set out_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-8s %7s  %-40s %s" chain clock length first last]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order $members($chain)
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]

    # A kept register that nothing reads has no net on QN yet
    if {![connected $previous]} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The chain leaves by a buffer of its own onto the port. The tie-off that
  # synthesis left on the port is removed with whatever drove only it.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set old_driver [$iterm getInst]
    $iterm disconnect
    remove_if_unread $old_driver
  }
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  set clock [expr {$chain == $apb_chain ? "apb_pclk" : "clk"}]
  puts $chain_report [format "%-6d %-8s %7d  %-40s %s" $chain $clock [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $chain_report
