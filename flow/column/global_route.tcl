# Column global routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
source $::env(FLOW_DIR)/column/clock.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
stage_start "global route"

# Load the cells' Liberty but not the tile's, since the tile copy that the
# global router sees has none and a timed instance keeps its master
foreach lib [lib_files slow] { read_liberty $lib }
read_db $out_dir/cts/xeq_column.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/xeq_column.func.sdc

# Keep M7 over the tiles
# Column signals may use M7 only above the tiles. The trunk keeps a lane
# through the channels and down to its repeaters there. The regions are full
# adjustments for the global router, whose guides the detailed router keeps to.
set trunk_min ""
set trunk_max ""
foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {$trunk_min eq "" || [um [$box xMin]] < $trunk_min} { set trunk_min [um [$box xMin]] }
    if {$trunk_max eq "" || [um [$box xMax]] > $trunk_max} { set trunk_max [um [$box xMax]] }
}
set lane_min [expr {$trunk_min - 2.0}]
set lane_max [expr {$trunk_max + 2.0}]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set spans {}
for {set tile 0} {$tile < 8} {incr tile} {
    set box [[$block findInst u_tile_$tile] getBBox]
    lappend spans [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set spans [lsort -real -index 1 $spans]
set m7_regions {}
set floor 0.0
foreach span $spans {
    lassign $span x1 y1 x2 y2
    lappend m7_regions [list 0 $floor $lane_min $y1] [list $lane_max $floor $die_width $y1] \
        [list 0 $y1 $x1 $y2] [list $x2 $y1 $die_width $y2]
    set floor $y2
}
set head_bottom [um [[head_box] yMin]]
lappend m7_regions [list 0 $floor $lane_min $head_bottom] [list $lane_max $floor $die_width $head_bottom] \
    [list 0 $head_bottom $die_width [um [$die yMax]]]
set_global_routing_layer_adjustment M2-M7 0.25
foreach region $m7_regions {
    set_global_routing_region_adjustment $region -layer M7 -adjustment 1.0
}
puts "[llength $m7_regions] M7 regions closed, trunk lane $lane_min to $lane_max um"

# Close M6 over the tiles, which their abstract blocks in full
foreach span $spans {
    set_global_routing_region_adjustment $span -layer M6 -adjustment 1.0
}

# Keep M5 and M6 a little off the tiles' side edges
# The abstract blocks both right to the edge, over the M4 pins there, and
# vias that climbed from such a pin or landed beside it reached into the tile.
# The pins are then reached on M4 from the side channel.
set edge [ord::microns_to_dbu 0.3]
foreach name {M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set tile 0} {$tile < 8} {incr tile} {
        set box [[$block findInst u_tile_$tile] getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $edge}] [$box yMin] [$box xMin] [$box yMax]
        odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $edge}] [$box yMax]
    }
}

# Give the global router a copy of the tile abstract without its M6
# obstruction, and put the real one back for detailed routing
# The global router takes a block's full obstruction on M6 as blocking M7
# above it too, and the trunk then finds no way over the tiles to their clock
# pins. The detailed router reads the real abstract.
set tile_master [[ord::get_db] findMaster xeq_tile]
set abstract [open $tile_dir/views/xeq_tile.lef]
set lines [split [read $abstract] \n]
close $abstract
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer eq "M6"}] }
    if {$in_obs && $skip} continue
    regsub {^(MACRO|END|\s*FOREIGN)(\s+)xeq_tile\M} $line {\1\2xeq_tile_grt} line
    lappend kept $line
}
file mkdir $out_dir/route
set abstract [open $out_dir/route/xeq_tile_grt.lef w]
puts $abstract [join $kept \n]
close $abstract
read_lef -library $out_dir/route/xeq_tile_grt.lef
set grt_master [[ord::get_db] findMaster xeq_tile_grt]
for {set tile 0} {$tile < 8} {incr tile} { [$block findInst u_tile_$tile] swapMaster $grt_master }

# Route signals on M2 to M7, and clock nets on M5 to M7
# The head's branch must see wires like the trunk's M7, which the thin layers
# in the head made 125 ps slower at the slow corner.
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
for {set tile 0} {$tile < 8} {incr tile} { [$block findInst u_tile_$tile] swapMaster $tile_master }
write_db $out_dir/route/xeq_column.global.odb

stage_end "global route"
