read_verilog $::env(NETLIST)
link_design $design
set_dont_use $dont_use_cells

# synthesis buffers go, placement repair buffers again where wires need it
remove_buffers

# one tie cell for each constant input
set block [ord::get_db_block]
set tie_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $name] && $name ni $tie_masters} {
    lappend tie_masters $name
  }
}
foreach name $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells */$name] 0] library]]
  repair_tie_fanout $library/$name/[expr {[string match TIEHI* $name] ? "H" : "L"}]
}

# the new ties land at the origin while their loads are unplaced, so they are
# released to global placement
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

source [file dirname [info script]]/scan_swap.tcl
