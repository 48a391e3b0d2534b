# Column fill, supplies, outputs and bump feed points

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
stage_start finish

load_checkpoint $out_dir/route/xeq_column.odb slow [list $tile_dir/views/xeq_tile.slow.lib]
set block [ord::get_db_block]

# Fill every row, and put the head's fill on VDD
# Each threshold voltage has its own fill, so that every gap keeps its
# neighbours' implant.
set fill_cells {}
foreach flavor $vt_flavors {
    foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${pattern}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
claim_head_cells
connect_supplies
check_supply_pins
check_placement
check_clamp_nets

# Count cells and area, without fill and taps
set cells 0
set cell_area 0.0
set head_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getGroup] ne "NULL"} { set head_area [expr {$head_area + $area}] }
}
set fence [head_box]
set fence_area [expr {[ord::dbu_to_microns [$fence getDX]] * [ord::dbu_to_microns [$fence getDY]]}]
set report [open $report_dir/final.txt w]
puts $report [format "%-26s %d" "cells" $cells]
puts $report [format "%-26s %.1f" "cell area (um2)" $cell_area]
puts $report [format "%-26s %.1f" "head utilization (%)" [expr {100.0 * $head_area / $fence_area}]]
close $report
puts [exec cat $report_dir/final.txt]

file mkdir $out_dir/final
write_db $out_dir/final/xeq_column.odb
write_def $out_dir/final/xeq_column.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $out_dir/final/xeq_column.v

# Write the bump feed points for IR-drop analysis
# Each rail has a bump over every crossing of its own M8 and M9 straps, which
# stand 50 um apart: one row over the head (VDD and VSS) and rows over the
# column body (VDD_COL and VSS). A bump between crossings fed 25 um of thin
# M9 first and read 13.7% of drop on VSS. A bump that would reach past its
# strap's end moves along the strap. It feeds the strap over the width of its
# 16 um pad, so each is five points along the strap under the pad.
set pad 16.0
set points_per_bump 5
proc rail_straps {net layer} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
                ord::dbu_to_microns $value
            }]
        }
    }
    return $straps
}
set sources {}
foreach net {VDD VDD_COL VSS} {
    set bumps {}
    foreach strap [rail_straps $net M9] {
        lassign $strap x_min bottom x_max top
        if {$top - $bottom < $pad} continue
        set x [expr {($x_min + $x_max) / 2}]
        foreach cross [rail_straps $net M8] {
            lassign $cross left low right high
            set y [expr {($low + $high) / 2}]
            if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
            set y [expr {min(max($y, $bottom + $pad / 2), $top - $pad / 2)}]
            lappend bumps [list $x $y]
        }
    }
    set points {}
    foreach bump $bumps {
        lassign $bump x y
        for {set point 0} {$point < $points_per_bump} {incr point} {
            set offset [expr {($point - ($points_per_bump - 1) / 2.0) * ($pad - 2.0) / ($points_per_bump - 1)}]
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
    }
    if {![llength $bumps]} { error "$net has no bump" }
    dict set sources $net $points
    puts "$net: [llength $bumps] bumps"
}
set file [open $out_dir/final/xeq_column.sources.toml w]
puts $file "\[power.sources\]"
dict for {net points} $sources {
    puts $file "$net = \[\n    [join $points ",\n    "],\n\]"
}
close $file
stage_end finish
