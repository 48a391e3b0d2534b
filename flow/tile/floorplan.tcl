# Tile floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
set out_dir $::env(OUT_DIR)
stage_start floorplan

read_kit slow
read_verilog $out_dir/synth/xeq_tile.v
link_design xeq_tile

# Swap flops for scan flops before sizing anything
swap_scan_flops scan_enable

# Size the core for 52% utilization of the routed tile at about 2.5:1
# With the hop budget taken from flat timing and the scan chains ordered by
# clock leaf, the tile came to 4,490 um2 at global route (R23), against 4,863
# for release 1.1. A core of 147.53 x 57.78 um holds 4,430 um2 at 52% and is
# 2.55:1. The width is that of release 1.1, which holds the north edge's bus
# pins at two tracks, and is a multiple of 1.728 um. The die height of
# 58.86 um leaves a channel of 1.62 um in a tile pitch of 60.48 um, seven
# steps of the column's 8.64 um track grid. Six steps would need a tile
# 3.5:1 or 69% full, and eight would leave channels of 10 um, 69 um of
# column height without cells.
initialize_floorplan -site $site_name \
    -die_area {0 0 148.608 58.86} \
    -core_area {0.54 0.54 148.068 58.32}
source $platform_dir/openRoad/make_tracks.tcl

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Report the figures
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDF* [$master getName]]} { incr flops }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $out_dir/reports/floorplan.txt w]
foreach {label value} [list \
    "die (um)" [format "%.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
    "core (um)" [format "%.2f x %.2f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]] \
    "core area (um2)" [format "%.1f" $core_area] \
    "cells with taps" $cells \
    "scan flops" $flops \
    "cell area (um2)" [format "%.1f" $cell_area] \
    "utilization (%)" [format "%.1f" [expr {100.0 * $cell_area / $core_area}]]] {
    puts $report [format "%-18s %s" $label $value]
}
close $report
puts [exec cat $out_dir/reports/floorplan.txt]

file mkdir $out_dir/floorplan
write_db $out_dir/floorplan/xeq_tile.odb
stage_end floorplan
