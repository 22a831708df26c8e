# Bad input for flow/tess_top/eco_wire.tcl (scripts/trials/eco_wire_gcd.sh): two router markers on a clean route,
# one naming the signal net _020_ and an instance, one naming an instance alone
set block [ord::get_db_block]
set category [$block findMarkerCategory DRC]
set short [odb::dbMarkerCategory_createOrReplace $category "Short"]
set net [$block findNet _020_]
set marker [odb::dbMarker_create $short]
$marker addSource $net
$marker addSource [lindex [$block getInsts] 5]
set marker [odb::dbMarker_create $short]
$marker addSource [lindex [$block getInsts] 7]
puts "case: two markers, one on [$net getName]"
