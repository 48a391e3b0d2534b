# Column power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
set out_dir $::env(OUT_DIR)
stage_start pdn

read_db $out_dir/pins/xeq_column.odb

# Give M8 and M9 the extraction rules' resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Domains: the head fence on VDD, the rest of the column on VDD_COL
set_voltage_domain -name CORE -power VDD_COL -ground VSS
set_voltage_domain -name HEAD -region $head_region_name -power VDD -ground VSS

# Standard-cell grids: rails on M1 and M2, straps on M5 and M6 in the head and
# the channels, M7 over everything, and the M8 and M9 mesh under the bumps
# The bumps stand 50 um apart, so each rail gets an M8 and an M9 strap every
# 50 um, and the head's 30 um hold one bump row.
foreach {grid domain m8_offset} {column CORE 5.0 head HEAD 1.0} {
    define_pdn_grid -name $grid -voltage_domains $domain -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    dict with strap_m5 {
        add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    dict with strap_m6 {
        add_pdn_stripe -grid $grid -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 23.4 -pitch 50 -offset $m8_offset
    add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 10.0
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}

    # Space the cuts as the deck wants, since the tool's own arrays break V6 and V8 spacing
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# Tiles: join their M6 pins from the M7 straps
define_pdn_grid -name tiles -macro -cells xeq_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# Join the head's ground straps to the column's across the fence edge
# pdngen leaves the grid of a region apart from the core grid, and VSS is shared.
set vss [[ord::get_db_block] findNet VSS]
set straps {}
foreach swire [$vss getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
            dict lappend straps [list [$wire xMin] [$wire xMax]] [list [$wire yMin] [$wire yMax]]
        }
    }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set joined 0
dict for {span pieces} $straps {
    set pieces [lsort -integer -index 0 $pieces]
    for {set i 1} {$i < [llength $pieces]} {incr i} {
        set below [lindex $pieces [expr {$i - 1}] 1]
        set above [lindex $pieces $i 0]
        if {$above > $below && $above - $below < [ord::microns_to_dbu 5]} {
            odb::dbSBox_create $bridge [[ord::get_db_tech] findLayer M9] [lindex $span 0] $below [lindex $span 1] $above STRIPE
            incr joined
        }
    }
}
puts "joined $joined ground straps across the head fence"
connect_supplies

# Check each supply
foreach net {VDD VDD_COL VSS} {
    check_power_grid -net $net
}

file mkdir $out_dir/pdn
write_db $out_dir/pdn/xeq_column.odb
stage_end pdn
