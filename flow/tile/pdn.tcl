# Tile power grid

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
stage_start pdn

read_db $out_dir/pins/xeq_tile.odb

# Connect supplies, which the column joins to VDD_COL at the M6 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set strap_m6 [centred_strap_m6 $core_height]
puts [format "M6 strap pairs centred on the %.2f um core at offset %.3f um" $core_height [dict get $strap_m6 offset]]
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict with strap_m5 {
    add_pdn_stripe -grid tile -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with strap_m6 {
    add_pdn_stripe -grid tile -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check each supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

file mkdir $out_dir/pdn
write_db $out_dir/pdn/xeq_tile.odb
stage_end pdn
