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

# Size the core for 52% utilization of the routed tile
# The core of 135 x 54 um, sized for the planned 3,800 um2 after scan, came to
# 66.4% once routed (R06): the tree, the hold buffers of the hop budget and
# repair brought the cells to about 4,810 um2. A core of 147.5 x 62.6 um holds
# that at 52%, with a margin of two rows all round. The height keeps the
# column's tile pitch (tile and 5.40 um channel) a multiple of 8.64 um, and
# the width is a multiple of 1.728 um, so tile tracks stay on column tracks.
initialize_floorplan -site $site_name \
    -die_area {0 0 148.608 63.72} \
    -core_area {0.54 0.54 148.068 63.18}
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
