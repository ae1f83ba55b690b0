# fillers and tap cells are counted apart
proc cells_of {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells [dict create]
  set physical [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set entry [list [$master getName] [$inst getLocation] [$inst getOrient]]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      dict set physical [$inst getName] $entry
    } else {
      dict set cells [$inst getName] $entry
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $physical]
}

lassign [cells_of $::env(START_DB)] start_cells start_physical
lassign [cells_of $::env(ECO_DB)] eco_cells eco_physical

set added {}
set moved {}
set resized {}
dict for {name entry} $eco_cells {
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master place orient
  if {$place ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
    lappend moved $name
  }
  if {$master ne [lindex $entry 0]} {
    lappend resized $name
  }
}
set removed [lmap name [dict keys $start_cells] {expr {[dict exists $eco_cells $name] ? [continue] : $name}}]
set physical_added [llength [lmap name [dict keys $eco_physical] {
  expr {[dict exists $start_physical $name] && [dict get $start_physical $name] eq [dict get $eco_physical $name] ? [continue] : $name}}]]
set physical_removed [llength [lmap name [dict keys $start_physical] {
  expr {[dict exists $eco_physical $name] && [dict get $start_physical $name] eq [dict get $eco_physical $name] ? [continue] : $name}}]]

set limit $::env(CELL_LIMIT)
set changed [expr {[llength $added] + [llength $moved]}]
set report [open $::env(REPORT) w]
puts $report "start $::env(START_DB): [dict size $start_cells] cells, [dict size $start_physical] fillers and taps"
puts $report "eco $::env(ECO_DB): [dict size $eco_cells] cells, [dict size $eco_physical] fillers and taps"
puts $report ""
foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
  puts $report [format "%-8s %6d" $label [llength $names]]
}
puts $report [format "%-8s %6d of at most %d" "added and moved" $changed $limit]
puts $report [format "fillers and taps placed anew %d, taken out %d" $physical_added $physical_removed]
foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
  puts $report ""
  puts $report "$label:"
  foreach name [lsort -dictionary $names] {
    set entry [expr {[dict exists $eco_cells $name] ? [dict get $eco_cells $name] : [dict get $start_cells $name]}]
    lassign $entry master place orient
    puts $report "  $name $master [join $place { }] $orient"
  }
}
close $report

set verdict [expr {$changed <= $limit ? "PASS" : "FAIL"}]
puts "eco cells: [llength $added] added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
puts "eco cells: $verdict, $changed added and moved of at most $limit"
if {$verdict eq "FAIL"} {
  exit 1
}
