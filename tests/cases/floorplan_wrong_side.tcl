# Floorplan check input with one port on the wrong side
#
# Moves proc_tx_data[0], a port-0 pin that belongs on the west edge, to the
# east edge of a copy of the placed tile and writes it to CASE_ODB.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

# Move the pin to the east edge at mid height
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
place_pin -pin_name {proc_tx_data[0]} -layer M4 -location [list $width [expr {$height / 2.0}]] -force_to_die_boundary

write_db $::env(CASE_ODB)
puts "floorplan_wrong_side: wrote $::env(CASE_ODB)"
