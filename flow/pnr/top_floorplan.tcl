source [file dirname [info script]]/platform.tcl

set design ahm_top
source [file dirname [info script]]/netlist.tcl

# die from the lane outline: two rows of four lanes about the spine
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster ahm_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# lane origins stay on the 0.432 um grid, so that lane pins fall on the top's tracks
set channel [expr {floor(12.0 / 0.432) * 0.432}]
set spine 30.24
set margin 4.32
set die_width [expr {4 * $lane_width + 3 * $channel + 2 * $margin}]
set die_height [expr {2 * $lane_height + $spine + 2 * $margin}]
# the core stops short of the die edge, so that only the M9 straps become supply pins
set core_inset 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 30 [format "top die %.3f x %.3f um, lanes %.3f x %.3f um, channels %.3f um, spine %.2f um" \
  $die_width $die_height $lane_width $lane_height $channel $spine]

set_routing_layers -signal M2-M7 -clock M4-M7

# lanes: south row R0, north row mirrored so that every lane faces the spine
set spine_y0 [expr {$margin + $lane_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$margin + ($k % 4) * ($lane_width + $channel)}]
  if {$k < 4} {
    place_macro -macro_name u_lane$k -location [list $x $margin] -orientation R0
  } else {
    place_macro -macro_name u_lane$k -location [list $x $spine_y1] -orientation MX
  }
}

# Rows in the spine and in the three channels between the lane columns,
# from the die's south margin to its north margin. The channels take port
# and repeater buffers on the way from the pins to the spine, and the
# repair buffers that the spine cannot hold; the central south channel also
# holds the clk pin's buffer (rows named clk_pin_row), which drives the trunk
# so that the port's own weak driver sees only a short wire.
# The grid keeps its vias 0.54 um off the lanes, so a row rail on that line
# has none; the rows keep one row height more off the lanes' north and south
# edges.
set halo 0.54
cut_rows -halo_width_x $halo -halo_width_y [expr {$halo + 0.27}]
set channel_rows {}
set margin_rows {}
set margin_top [expr {round(($margin - $halo - 0.27) * $dbu)}]
set margin_bottom [expr {round(($die_height - $margin + $halo + 0.27) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_y0 * $dbu && [$box yMax] <= $spine_y1 * $dbu} {
    continue
  }
  set entry [list [$row getSite] [$box yMin] [$row getOrient]]
  if {[$box yMax] <= $margin_top || [$box yMin] >= $margin_bottom} {
    lappend margin_rows $entry
  } else {
    lappend channel_rows $entry
  }
  odb::dbRow_destroy $row
}
proc create_row {name site x0 x1 y orient} {
  global block
  set site_width [$site getWidth]
  set first [expr {int(ceil(double($x0) / $site_width)) * $site_width}]
  set sites [expr {int(floor(double($x1 - $first) / $site_width))}]
  odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $site_width
}
for {set k 0} {$k < 3} {incr k} {
  set x0 [expr {($margin + ($k + 1) * $lane_width + $k * $channel + $halo) * $dbu}]
  set x1 [expr {($margin + ($k + 1) * ($lane_width + $channel) - $halo) * $dbu}]
  foreach entry [lsort -unique $channel_rows] {
    lassign $entry site y orient
    create_row channel${k}_row_$y $site $x0 $x1 $y $orient
  }
}

# Rows along the south and north margins, so that repair can buffer the
# nets that run between channels there. Without them a scan net of an
# eastern lane ran 195 um along the south margin unbuffered (565 ps slew).
# Each margin row is split at the central channel, whose south part holds
# the clk pin's buffer.
set core [$block getCoreArea]
set centre_x0 [expr {($margin + 2 * $lane_width + $channel) * $dbu}]
set centre_x1 [expr {$centre_x0 + $channel * $dbu}]
foreach entry [lsort -unique $margin_rows] {
  lassign $entry site y orient
  set centre_name [expr {$y < $margin * $dbu ? "clk_pin_row_$y" : "margin_centre_row_$y"}]
  create_row margin_west_row_$y $site [$core xMin] $centre_x0 $y $orient
  create_row $centre_name $site $centre_x0 $centre_x1 $y $orient
  create_row margin_east_row_$y $site $centre_x1 [$core xMax] $y $orient
}

# pins: ingress, clock, reset and scan under the central south channel,
# report, interrupt and APB over the central north channel
set centre_x [expr {$die_width / 2}]
set channel_x0 [expr {$centre_x - $channel / 2}]
set channel_x1 [expr {$centre_x + $channel / 2}]
set pins [lmap bterm [$block getBTerms] {$bterm getName}]
set south [lsearch -all -inline -regexp $pins {^(s_axis_|scan_|rst_n$)}]
set north [lsearch -all -inline -regexp $pins {^(m_axis_|irq$|pclk$|presetn$|psel$|penable$|pwrite$|paddr|pwdata|prdata|pready$|pslverr$)}]
set placed [concat $south $north clk]
set others [lmap pin $pins {expr {$pin in $placed ? [continue] : $pin}}]
if {[llength $others]} {
  utl::error FLW 31 "ports with no edge: $others"
}

place_pin -pin_name clk -layer M7 -location [list [expr {round($centre_x / 0.064) * 0.064 + 0.016}] 0] \
  -pin_size {0.032 0.128} -force_to_die_boundary
set_io_pin_constraint -region bottom:$channel_x0-$channel_x1 -pin_names $south
set_io_pin_constraint -region top:$channel_x0-$channel_x1 -pin_names $north
# M7 pins on neighbouring tracks break its spacing rule, so the pins keep
# to M3 and M5
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks \
  -group_pins [lsort -dictionary [lsearch -all -inline $pins s_axis_tdata*]] \
  -group_pins [lsort -dictionary [lsearch -all -inline $pins m_axis_tdata*]]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $::env(OUT_DIR)/1_floorplan.odb
