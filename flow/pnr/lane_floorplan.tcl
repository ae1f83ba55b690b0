source [file dirname [info script]]/platform.tcl

set design ahm_lane
source [file dirname [info script]]/netlist.tcl

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# cell and macro area, and the weight array's share of the logic
set dbu [$block getDbUnitsPerMicron]
set instance_area 0
set macro_area 0
set array_area 0
set weights [dict create]
set east_macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set instance_area [expr {$instance_area + $area}]
  regexp {^[^/.]+} [$inst getName] wrapper
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "fakeregfile_128x64" && [regexp {^u_wgt([0-7])$} $wrapper -> index]} {
      dict set weights $index $inst
    } elseif {[$master getName] eq "fakeregfile_64x64"} {
      dict set east_macros $wrapper $inst
    }
  } elseif {[regexp {^u_array[/.]} [$inst getName]]} {
    set array_area [expr {$array_area + $area}]
  }
}
set east_order {u_ring_lo u_ring_hi u_pmat u_health}
if {[dict size $weights] != 8 || [lsort [dict keys $east_macros]] ne [lsort $east_order] || $array_area == 0} {
  utl::error FLW 10 "expected u_wgt0 to u_wgt7, [join $east_order {, }] and the cells of u_array"
}

# outline: the weight columns set the height; the width has stood fixed since
# the RTL freeze, so a netlist change moves the utilisation and not the die
set weight_master [[dict get $weights 0] getMaster]
set macro_width [um [$weight_master getWidth]]
set weight_height [um [$weight_master getHeight]]
set column_gap 2.016
set port_band 4.32
set core_height [expr {ceil((4 * $weight_height + 3 * $column_gap + $port_band) / 0.27) * 0.27}]
set core_width 192.240

set core_x0 0.432
set core_y0 0.54
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 11 [format "lane core %.3f x %.3f um, die %.3f x %.3f um, %.1f um2 of cells and macros (%.1f%%)" \
  $core_width $core_height $die_width $die_height $instance_area \
  [expr {100.0 * $instance_area / ($core_width * $core_height)}]]

set_routing_layers -signal M2-M6 -clock M4-M6

# weight columns, the west one mirrored so that both face the array between
# them; the array takes its share of the logic width, and the gain unit,
# health and ring control the band east of the second column
set logic_width [expr {$core_width - 3 * $macro_width}]
set array_share [expr {$array_area / ($instance_area - $macro_area)}]
set east_x [snap [expr {$core_x0 + $macro_width + $array_share * $logic_width}] 0.054]

# macro y on the M4 pitch keeps the pins on track
dict for {index inst} $weights {
  set row [expr {3 - $index % 4}]
  set y [expr {ceil(($core_y0 + $row * ($weight_height + $column_gap)) / 0.048) * 0.048}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  }
}

# ring macros at the north beside the ports, then P and health, on the east edge
set small_height [um [[[dict get $east_macros u_pmat] getMaster] getHeight]]
set east_edge_x [expr {floor(($core_x1 - $macro_width) / 0.054) * 0.054}]
foreach name $east_order {
  set row [lsearch $east_order $name]
  set y [expr {floor(($core_y1 - ($row + 1) * $small_height - $row * $column_gap) / 0.048) * 0.048}]
  place_macro -macro_name [[dict get $east_macros $name] getName] -location [list $east_edge_x $y] -orientation R0
}

# halos close the gaps in each column, and a soft strip at every pin edge keeps
# room for the hold buffers of the macro inputs
proc block_region {x0 y0 x1 y1 args} {
  global core_x0 core_y0 core_x1 core_y1
  create_blockage {*}$args -region [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
}

set halo [expr {$column_gap / 2}]
set pin_room 3.0
foreach inst [concat [dict values $weights] [dict values $east_macros]] {
  lassign [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] \
    [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]] x0 y0 x1 y1
  block_region [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
  if {[$inst getOrient] eq "MY"} {
    block_region [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $pin_room}] $y1 -soft
  } else {
    block_region [expr {$x0 - $halo - $pin_room}] $y0 [expr {$x0 - $halo}] $y1 -soft
  }
}

# every pin on the north edge, centred on the clock pin
set pins [lmap bterm [$block getBTerms] {$bterm getName}]
set centre_x [snap [expr {$die_width / 2}] 0.048]
set pin_span [expr {[llength $pins] * 0.144}]
place_pin -pin_name clk -layer M5 -location [list [expr {$centre_x + 0.012}] $die_height] \
  -pin_size {0.024 0.084} -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$centre_x - $pin_span / 2}]-[expr {$centre_x + $pin_span / 2}] \
  -pin_names [lsearch -all -inline -not -exact $pins clk]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -group_pins [lsort -dictionary [lsearch -all -inline $pins snap_data*]] \
  -group_pins [lsort -dictionary [lsearch -all -inline $pins out_data*]]

# taps in every row segment, beside the macros too
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $::env(OUT_DIR)/1_floorplan.odb
