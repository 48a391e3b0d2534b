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
# the channels, M7 over everything, and a dense M8 and M9 mesh under the bumps
#
# Sign-off loads each tile at the nodes of its M6 pins on the tile's vertical
# centre line, 26 mA in all. With one M7 pair every 10.8 um that current ran
# 2.5 um along the 0.288 um M6 pins and then along single M8 and M9 straps 50 um
# apart, and the column dropped 4.7% on VDD_COL and 5.3% on VSS (R07). So one
# M7 pair straddles each tile's centre line, 0.096 um apart, and each rail has
# an M8 and an M9 strap in every 5.4 um. M8 and M9 carry no signals. A scratch
# estimate with the bumps on one 50 um grid gave 1.3% and 1.4% (R09).
set tile_master [[ord::get_db] findMaster xeq_tile]
set tile_inst [[ord::get_db_block] findInst u_tile_0]
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set centre_x [expr {[ord::dbu_to_microns [lindex [$tile_inst getLocation] 0]] + [ord::dbu_to_microns [$tile_master getWidth]] / 2.0}]
proc grid_offset {left_edge pitch} {
    # Offset from the core's edge that puts a strap's left edge at left_edge
    set offset [expr {fmod($left_edge - $::core_x, $pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $pitch}] }
    return [format %.3f $offset]
}
# Put the column's M5 straps on the tile's M5 strap columns
# The tile places no pin on its own M5 straps, so the bus wires that cross the
# channels on M5 never meet a column strap. Off that grid, the straps in the
# 1.62 um channel under the head left 65 spacing and short markers with the
# bus wires of tile 0 that the router could not clear.
set tile_core_x [expr {[ord::dbu_to_microns [lindex [$tile_inst getLocation] 0]] + 0.54}]
set strap_m5 [dict replace $strap_m5 offset [grid_offset [expr {$tile_core_x + [dict get $strap_m5 offset]}] [dict get $strap_m5 pitch]]]
puts "M5 offset [dict get $strap_m5 offset]"
set m7 [dict create width 0.544 spacing 0.096 pitch 10.8]
dict set m7 offset [grid_offset [expr {$centre_x - 0.048 - 0.544}] 10.8]
# M8 and M9: 1.6 um straps, 1.1 um apart (wide-metal spacing is 1.0 um), a
# VDD_COL or VDD and a VSS strap in every 5.4 um. Each bump column is centred
# between a pair of M9 straps, so a 16 um pad covers three straps of each rail.
set mesh [dict create width 1.6 spacing 1.1 pitch 5.4]
set m8 [dict replace $mesh offset 0.5]
set m9 [dict replace $mesh offset [grid_offset [expr {$centre_x - 1.35 - 0.8}] 5.4]]
puts "tile centre line at x $centre_x; M7 offset [dict get $m7 offset], M9 offset [dict get $m9 offset]"
foreach {grid domain} {column CORE head HEAD} {
    define_pdn_grid -name $grid -voltage_domains $domain -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    foreach {layer straps} [list M5 $strap_m5 M6 $strap_m6 M7 $m7 M8 $m8 M9 $m9] {
        dict with straps {
            add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
        }
    }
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
