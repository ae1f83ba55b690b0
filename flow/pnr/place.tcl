source [file dirname [info script]]/platform.tcl

read_db $::env(OUT_DIR)/2_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# global placement
buffer_ports

# At the top the spine holds every unit's logic; the channels between the
# lanes and the margins about them carry routing, power and buffers only
# (the architecture's floorplan). Global placement, left to itself, pulled
# the ingress into the south central channel and the APB slave, registers,
# report arbiter and part of the merge into the north one, next to their
# pins (2,960 unit cells outside the spine on the sixth pass). With
# PLACE_SPINE_ONLY, two placement blockages cover the core below and above
# the spine band while global placement runs, and are removed before the
# port buffers go to their pins and repair buffers the wires to them, so that
# port, repeater and repair buffers may still stand in the channels.
set spine_blockages {}
if {[info exists ::env(PLACE_SPINE_ONLY)]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spine_y0 [$core yMin]
  set spine_y1 [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    } else {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    }
  }
  if {$spine_y1 <= $spine_y0} {
    utl::error FLW 91 "no spine band between the lane rows"
  }
  lappend spine_blockages [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $spine_y0]
  lappend spine_blockages [odb::dbBlockage_create $block [$core xMin] $spine_y1 [$core xMax] [$core yMax]]
  utl::info FLW 92 [format "placement blockages outside the spine band %.3f to %.3f um" \
    [expr {$spine_y0 / 1000.0}] [expr {$spine_y1 / 1000.0}]]
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
if {[llength $spine_blockages]} {
  # Global placement lets cells overlap a blockage within its overflow, so a
  # few that their pins pull hard (the APB slave's address flops, the APB
  # reset synchroniser and its tie cells) stay in the channels; they move to
  # the nearest row of the spine in the same column, and legalisation, with
  # the blockages still in place, finds their sites in the spine.
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set top [expr {$spine_y1 - [$master getHeight]}]
    if {$y < $spine_y0 || $y > $top} {
      $inst setLocation $x [expr {min(max($y, $spine_y0), $top)}]
      incr moved
    }
  }
  utl::info FLW 93 "$moved cells moved from the channels and margins into the spine"
  detailed_placement
}
foreach blockage $spine_blockages {
  odb::dbBlockage_destroy $blockage
}

# At the top, global placement left stream input buffers up to 129 um from
# their pins in the central channel, where the port's own driver saw the
# whole wire (336 ps at the buffer's input at SS). With PORT_BUFFERS_AT_PINS
# each port's buffer goes to its pin, inside the core, before repair, which
# then buffers the wire on the far side; legalisation puts it in the rows
# nearest the pin.
if {[info exists ::env(PORT_BUFFERS_AT_PINS)]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] || ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 90 "$moved port buffers moved to their pins"
}

# electrical repair
estimate_parasitics -placement
repair_design -max_wire_length 150

# legalisation, where port and wire buffers that global placement left in the
# top's channels move up to 200 um into the spine
detailed_placement -max_displacement {200 200}

# timing repair, sizing and SLVT swaps where the slack needs them
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# reports, in the flow's constraints and then with scan_en held low as in
# the functional sign-off mode
estimate_parasitics -placement
set report $::env(OUT_DIR)/3_place.rpt
file delete $report
set figures {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
}
foreach command [concat report_design_area $figures {
  {report_check_types -max_slew -max_capacitance -max_fanout}
  {report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1}
}] {
  tee -file $report -append $command
}

set_case_analysis 0 [get_ports scan_en]
tee -file $report -append {puts "scan_en held at 0"}
foreach command [concat $figures {
  {report_checks -path_delay max -fields {slew capacitance fanout} -digits 1}
}] {
  tee -file $report -append $command
}

write_db $::env(OUT_DIR)/3_place.odb
