# Column fill, supplies, outputs and bump feed points

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
stage_start finish

load_checkpoint $out_dir/route/xeq_column.eco.odb slow [list $tile_dir/views/xeq_tile.slow.lib]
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
# The bumps lie on one 50 um grid, shared by the three rails: three columns
# centred on the tiles' centre line, and rows 50 um apart from the head's
# centre down. The head's row is all VDD; below it VDD_COL and VSS alternate
# in a checkerboard, so that each rail's bumps are at least 71 um apart. A
# bump feeds every M9 strap of its own rail under its 16 um pad, each at five
# points along the strap within the pad.
set pad 16.0
set bump_pitch 50.0
set points_along {-7.0 -3.5 0.0 3.5 7.0}
set tile_master [[ord::get_db] findMaster xeq_tile]
set centre_x [expr {[ord::dbu_to_microns [lindex [[$block findInst u_tile_0] getLocation] 0]] + [ord::dbu_to_microns [$tile_master getWidth]] / 2.0}]
set head [head_box]
set head_y [expr {([ord::dbu_to_microns [$head yMin]] + [ord::dbu_to_microns [$head yMax]]) / 2.0}]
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
set bump_map [open $report_dir/bumps.txt w]
puts $bump_map [format "%-8s %9s %9s %7s" rail x y points]
set sources [dict create VDD {} VDD_COL {} VSS {}]
for {set row 0} {$head_y - $row * $bump_pitch > 0} {incr row} {
    set y [expr {$head_y - $row * $bump_pitch}]
    for {set column -1} {$column <= 1} {incr column} {
        set x [expr {$centre_x + $column * $bump_pitch}]
        if {$row == 0} {
            set net VDD
        } elseif {($row + $column) % 2 == 0} {
            set net VSS
        } else {
            set net VDD_COL
        }
        set points {}
        foreach strap [rail_straps $net M9] {
            lassign $strap x_min bottom x_max top
            set strap_x [expr {($x_min + $x_max) / 2}]
            if {abs($strap_x - $x) > $pad / 2 || $y < $bottom || $y > $top} continue
            foreach offset $points_along {
                set point_y [expr {min(max($y + $offset, $bottom + 0.8), $top - 0.8)}]
                lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
        if {![llength $points]} { error "the $net bump at ($x, $y) meets no $net strap" }
        dict lappend sources $net {*}$points
        puts $bump_map [format "%-8s %9.2f %9.2f %7d" $net $x $y [llength $points]]
    }
}
close $bump_map
puts [exec cat $report_dir/bumps.txt]
set file [open $out_dir/final/xeq_column.sources.toml w]
puts $file "\[power.sources\]"
dict for {net points} $sources {
    puts $file "$net = \[\n    [join $points ",\n    "],\n\]"
}
close $file
stage_end finish
