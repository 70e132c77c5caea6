# ==============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==============================================================================

# SDFH has QN like the DFFHQN that it replaces, so no output changes sense.
# Flops without a twin (the asynchronous DFFASRHQN of the two reset
# synchronizers) stay plain and off the chains.

set db      [ord::get_db]
set scan_en_net [[$block findBTerm $scan_en_port] getNet]
array set twin_of $scan_twins
set swapped 0
set kept_plain {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} {
    continue
  }
  if {![info exists twin_of($kind)]} {
    lappend kept_plain [$inst getName]
    continue
  }
  set twin [$db findMaster $twin_of($kind)_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts $summary [format "%-22s %10d" "flops swapped" $swapped]
puts $summary [format "%-22s %10d" "flops left plain" [llength $kept_plain]]
foreach name $kept_plain {
  puts $summary "  plain: $name"
}
