# Channel check input with one tile moved into its channel
#
# Moves u_tile_3 of a copy of the column 1.08 um up, so that the channel
# between u_tile_2 and u_tile_3 narrows by 1.08 um, below its minimum, and the
# tile leaves the track grid, and writes it to CASE_ODB.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tile [$block findInst u_tile_3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y + [ord::microns_to_dbu 1.08]}]
write_db $::env(CASE_ODB)
puts "column_narrow_channel: wrote $::env(CASE_ODB)"
