read_db $::env(IN_DB)
set block [ord::get_db_block]

# one weight macro of the east column turned by 90 degrees, as a floorplan
# that the check must refuse
foreach inst [$block getInsts] {
  if {[string match u_wgt5/* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned to [$inst getOrient]"
  }
}

write_db $::env(OUT_DB)
