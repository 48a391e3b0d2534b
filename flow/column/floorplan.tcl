# Column floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/column/head.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
stage_start floorplan

read_kit slow [list $tile_dir/views/xeq_tile.lef] [list $tile_dir/views/xeq_tile.slow.lib]
read_verilog $out_dir/synth/xeq_column.v
link_design xeq_column

# Swap the head's flops for scan flops
swap_scan_flops scan_enable

# Stack the tiles under the head
# Tile origins on multiples of 1.728 um in x and 8.64 um in y keep every tile
# track on a column track, so the tile pitch is the tile height rounded up to
# 8.64 um. Channels: 8.64 um beside the tiles and under tile 7, and what the
# pitch leaves between the tiles and under the head, at most 10 um and room
# for the trunk's node buffers.
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster xeq_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set side_channel 8.64
set tile_pitch [expr {8.64 * ceil($tile_height / 8.64 - 1e-6)}]
set tile_channel [expr {$tile_pitch - $tile_height}]
if {$tile_channel < 1.08 || $tile_channel > 10.0} {
    error [format "a tile %.2f um tall leaves a channel of %.2f um on the 8.64 um pitch" $tile_height $tile_channel]
}
puts [format "tile pitch %.2f um, channel %.2f um" $tile_pitch $tile_channel]
set head_height 30.24
set head_bottom [expr {$side_channel + 8 * $tile_pitch}]
set die_width [expr {$tile_width + 2 * $side_channel}]
set die_height [expr {$head_bottom + $head_height}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]
source $platform_dir/openRoad/make_tracks.tcl

for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile_$tile]
    set y [expr {$side_channel + (7 - $tile) * $tile_pitch}]
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $side_channel] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Fence the head over the tiles
# The fence starts 0.7 um below the head's bottom row edge, since pdngen drops
# the outer rails' vias of a region that ends on a row edge. Every standard
# cell of the netlist is the head's, except the ties that hold tile inputs,
# which stay beside the tiles on VDD_COL.
set fence_bottom [expr {$head_bottom - 0.7}]
set region [odb::dbRegion_create $block $head_region_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu 0.54] [ord::microns_to_dbu $fence_bottom] \
    [ord::microns_to_dbu [expr {$die_width - 0.54}]] [ord::microns_to_dbu [expr {$die_height - 0.54}]]
set group [odb::dbGroup_create $region $head_region_name]
set head_cells 0
set tile_ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set tile_loads 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm && ![[[$load getInst] getMaster] isBlock]} { set tile_loads 0 }
            }
        }
        if {$tile_loads} {
            incr tile_ties
            continue
        }
    }
    $group addInst $inst
    incr head_cells
}

# Insert taps, and cut the rows under the tiles
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0.54 -halo_width_y 0.27

# Connect supplies
add_global_connection -net VDD_COL -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies

# Report the figures
set cell_area 0.0
set head_cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getGroup] ne "NULL"} { set head_cell_area [expr {$head_cell_area + $area}] }
    incr cells
}
set head_area [expr {($die_width - 1.08) * ($die_height - 0.54 - $fence_bottom)}]
set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "%-22s %.2f x %.2f" "die (um)" $die_width $die_height]
puts $report [format "%-22s %.2f x %.2f at y %.2f" "head fence (um)" [expr {$die_width - 1.08}] [expr {$die_height - 0.54 - $fence_bottom}] $fence_bottom]
for {set tile 0} {$tile < 8} {incr tile} {
    lassign [[$block findInst u_tile_$tile] getLocation] x y
    puts $report [format "%-22s (%.2f, %.2f)" "u_tile_$tile" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report [format "%-22s %d" "head cells" $head_cells]
puts $report [format "%-22s %d" "ties at the tiles" $tile_ties]
puts $report [format "%-22s %d" "cells with taps" $cells]
puts $report [format "%-22s %.1f" "cell area (um2)" $cell_area]
puts $report [format "%-22s %.1f" "head utilization (%)" [expr {100.0 * $head_cell_area / $head_area}]]
close $report
puts [exec cat $out_dir/reports/floorplan.txt]

file mkdir $out_dir/floorplan
write_db $out_dir/floorplan/xeq_column.odb
stage_end floorplan
