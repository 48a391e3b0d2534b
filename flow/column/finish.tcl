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
# Bumps stand on a 50 um grid of each rail: one row over the head (VDD and
# VSS) and rows every 50 um over the column body (VDD_COL and VSS), each on
# an M9 strap of its own rail. A bump feeds its strap over the width of its
# 16 um pad, so each is five points along the strap under the pad.
set pad 16.0
set pitch 50.0
set points_per_bump 5
set head_y [expr {([ord::dbu_to_microns [$fence yMin]] + [ord::dbu_to_microns [$fence yMax]]) / 2}]
proc m9_straps {net} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            if {[$wire getDY] < [$wire getDX]} continue
            lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        }
    }
    return $straps
}
set rows {}
for {set y [expr {$pitch / 2}]} {$y + $pad / 2 < [ord::dbu_to_microns [$fence yMin]]} {set y [expr {$y + $pitch}]} {
    lappend rows $y
}
set sources {}
foreach net {VDD VDD_COL VSS} {
    set bumps {}
    foreach strap [m9_straps $net] {
        lassign $strap x bottom top
        foreach y [concat $rows [list $head_y]] {
            if {$y - $pad / 2 < $bottom || $y + $pad / 2 > $top} continue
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
