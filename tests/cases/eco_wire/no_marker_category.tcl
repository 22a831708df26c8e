# Bad input for flow/tess_top/eco_wire.tcl (scripts/trials/eco_wire_gcd.sh): a routed database without the detailed
# router's marker category, which the stage must stop on
odb::dbMarkerCategory_destroy [[ord::get_db_block] findMarkerCategory DRC]
puts "case: DRC marker category removed"
