source [file dirname [info script]]/platform.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set design [$block getName]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Detailed routing of the lane can take 31 GB. With ROUTE_MEMORY_GB set, the
# stage waits up to ROUTE_MEMORY_WAIT minutes for that much free memory, and
# stops before routing if it does not come.
if {[info exists ::env(ROUTE_MEMORY_GB)]} {
  set waited 0
  while {1} {
    set file [open /proc/meminfo]
    regexp {MemAvailable:\s+(\d+)} [read $file] -> available
    close $file
    set available [expr {$available / 1048576}]
    if {$available >= $::env(ROUTE_MEMORY_GB)} {
      break
    }
    if {$waited >= $::env(ROUTE_MEMORY_WAIT)} {
      utl::error FLW 82 "$available GB free after $waited minutes, $::env(ROUTE_MEMORY_GB) GB needed for detailed routing"
    }
    utl::warn FLW 83 "$available GB free, waiting for $::env(ROUTE_MEMORY_GB) GB"
    after 120000
    incr waited 2
  }
}

# The router can find a pin beside the changes without an access point
# (DRT-1231). The error carries only its number, so the pin is read from the
# router's output; the nets of its cell lose their wires in the input
# database, and the stage exits with status 3 for make to run it again.
set route_log $out_dir/eco_route.log
# An ECO of threshold swaps alone leaves every net its wires, and the
# router, run on a routed database in a session of its own, goes over the
# whole design again (at the top, about 10 minutes an iteration with some
# 600 markers that it then removes), so it runs only where a net lacks wires.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
if {$unrouted == 0} {
  utl::info FLW 96 "every net has its wires: no detailed routing"
} elseif {[catch {tee -file $route_log "detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1"} message]} {
  set file [open $route_log]
  set text [read $file]
  close $file
  if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error $message
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$split - 1}]]]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $::env(IN_DB)
  utl::warn FLW 84 "the nets of [$inst getName] lose their wires for the pin $pin_name; route again"
  exit 3
}

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# A net named as a cell cannot stand beside it in Verilog.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design.v
