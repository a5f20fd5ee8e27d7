# Placed database with one ingress macro turned to face away from tx_pack
# (SOURCE_DB in, BAD_DB out), for scripts/check_floorplan.tcl to reject
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match u_ingress_r0_c1* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned to R0"
  }
}
write_db $::env(BAD_DB)
