# Column clock trunk

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
source $::env(FLOW_DIR)/column/clock.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
stage_start trunk

load_corners $out_dir/place/xeq_column.odb $corners \
    [dict create slow $tile_dir/views/xeq_tile.slow.lib fast $tile_dir/views/xeq_tile.fast.lib]
set block [ord::get_db_block]
read_sdc_strict constraints/xeq_column.func.sdc
set_wire_parasitics
hold_clamp_nets

# Find the root, the column clock gate and the tile clock pins
set root_net [clock_root_net clk]
set root_buffer [[net_driver $root_net] getInst]
set gate [$block findInst $column_gate_name]
set tile_net [[$gate findITerm GCLK] getNet]
set tile_pins {}
for {set tile 0} {$tile < 8} {incr tile} {
    set iterm [[$block findInst u_tile_$tile] findITerm clk]
    if {[$iterm getNet] ne $tile_net} { error "u_tile_$tile/clk is not on the column clock gate" }
    lappend tile_pins [iterm_name $iterm]
}
puts "root [$root_net getName] from [$root_buffer getName], gate output [$tile_net getName]"

# Collect the head's sinks, which move to the ninth branch
set head_sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] in [list $root_buffer $gate]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} { error "[iterm_name $iterm] is no clock pin" }
    lappend head_sinks [iterm_name $iterm]
}
puts "[llength $head_sinks] head sinks on the ungated root"

# Trunk cells, all LVT
# BUFx12f reached the column middle soonest of the buffers from x6f to x24,
# and ICGx8DC gave the gate's 100 um wire 17 ps less than ICGx4.
set root_cell BUFx12f_ASAP7_75t_L
set gate_cell ICGx8DC_ASAP7_75t_L
set repeater_cell BUFx12f_ASAP7_75t_L
set match_cells {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set repeater_spacing 128.0

# Size the root buffer and the clock gate, and put the gate beside the root buffer
$root_buffer swapMaster [[ord::get_db] findMaster $root_cell]
$gate swapMaster [[ord::get_db] findMaster $gate_cell]
lassign [$root_buffer getLocation] x y
lassign [legal_spot [expr {[um $x] + 1.0}] [expr {[um $y] - 0.27}]] gate_x gate_y
$gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]

# Build the tile branches from the leaves up: pairs, quarters, then the
# column middle, each node in the channel between the middle two tiles of its group
set centre_x [lindex [iterm_centre [[$block findInst u_tile_0] findITerm clk]] 0]
set trunk_cells {}
set node_input {}
for {set size 2} {$size <= 8} {set size [expr {2 * $size}]} {
    for {set first 0} {$first < 8} {incr first $size} {
        set last [expr {$first + $size - 1}]
        set half [expr {$first + $size / 2}]
        if {$size == 2} {
            set loads [list [lindex $tile_pins $first] [lindex $tile_pins $last]]
        } else {
            set loads [list [dict get $node_input $first [expr {$half - 1}]] [dict get $node_input $half $last]]
        }
        set name [add_buffer $repeater_cell [$tile_net getName] $loads \
            [list $centre_x [channel_above $half]] clock_trunk_${first}_${last}_]
        dict set node_input $first $last $name/A
        lappend trunk_cells $name
    }
}

# Repeat the wire from the gate to the column middle about every 128 um,
# each repeater in the channel nearest its share of the wire. A repeater in a
# channel that already holds a node stands 2 um west of it.
set middle_y [channel_above 4]
set drop [expr {abs($gate_x - $centre_x) + $gate_y - $middle_y}]
set repeaters [expr {int(ceil($drop / $repeater_spacing)) - 1}]
set load [dict get $node_input 0 7]
for {set index $repeaters} {$index >= 1} {incr index -1} {
    set along [expr {$drop * $index / ($repeaters + 1)}]
    set y [nearest [expr {$gate_y - max(0.0, $along - abs($gate_x - $centre_x))}] [channel_centres]]
    set x $centre_x
    foreach cell $trunk_cells {
        if {abs([um [lindex [[$block findInst $cell] getLocation] 1]] - $y) < 3.0} { set x [expr {$centre_x - 2.0}] }
    }
    set name [add_buffer $repeater_cell [$tile_net getName] [list $load] [list $x $y] clock_trunk_repeater_${index}_]
    set load $name/A
    lappend trunk_cells $name
}
puts "trunk: [llength $trunk_cells] repeaters, $repeaters above the column middle"
detailed_placement
foreach cell $trunk_cells { [$block findInst $cell] setPlacementStatus FIRM }

# Measure each stage along the path to tile 0
set path [list [$gate getName]]
set net $tile_net
while {1} {
    set next ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $trunk_cells && [$iterm isInputSignal]} {
            if {$next eq "" || [lindex [$inst getLocation] 1] > [lindex [$next getLocation] 1]} { set next $inst }
        }
    }
    if {$next eq ""} break
    lappend path [$next getName]
    set net [[output_iterm $next] getNet]
}
set lengths {}
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lappend lengths [pin_distance [output_iterm [$block findInst $from]] [input_iterm [$block findInst $to]]]
}
puts "tile branch stages (um): $lengths"

# Build the head's branch from the ungated root with the same cells and
# stage lengths, snaking through the head. It stays on VDD with the head,
# because the head is clocked while the column rail is off.
set head [head_box]
set box [list [expr {[um [$head xMin]] + 1.0}] [expr {[um [$head yMin]] + 1.0}] \
    [expr {[um [$head xMax]] - 2.0}] [expr {[um [$head yMax]] - 0.6}]]
lassign [legal_spot [expr {$gate_x + 1.5}] [expr {$gate_y - 0.27}]] match_x match_y
set points [snake [list $match_x $match_y] $lengths $box]
set branch {}
set load_pins $head_sinks
foreach point [lreverse $points] stage [lreverse [lrange $path 1 end]] {
    regsub {^clock_trunk_(.*_)[0-9]+$} $stage {clock_head_\1} name
    set name [add_buffer $repeater_cell [$root_net getName] $load_pins $point $name]
    set branch [linsert $branch 0 $name]
    set load_pins [list $name/A]
}
set match [add_buffer [lindex $match_cells 0] [$root_net getName] $load_pins [list $match_x $match_y] clock_head_match_]
set branch [linsert $branch 0 $match]
claim_head_cells
detailed_placement
foreach cell [concat $branch [list [$gate getName] [$root_buffer getName]]] {
    [$block findInst $cell] setPlacementStatus FIRM
}
set head_lengths {}
foreach from [lrange $branch 0 end-1] to [lrange $branch 1 end] {
    lappend head_lengths [pin_distance [output_iterm [$block findInst $from]] [input_iterm [$block findInst $to]]]
}
puts "head branch stages (um): $head_lengths"

# Match the clock gate with the buffer that brings the head branch to its
# first repeater nearest the tile branch at both corners
# Both first wires run through the head, so they compare alike. The estimator
# takes a clock net that feeds buffers for a signal net, so both the signal
# and the clock wires are estimated as M7, the trunk's layer.
set_wire_rc -signal -layer M7
set_wire_rc -clock -layer M7
set_propagated_clock [all_clocks]
set tile_stage [lindex $path end]/A
set head_stage [lindex $branch end]/A
set best ""
foreach cell $match_cells {
    [$block findInst $match] swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set tile_latency [pin_latency [lindex $path 1]/A]
    set head_latency [pin_latency [lindex $branch 1]/A]
    set offset 0.0
    foreach corner $corners {
        set offset [expr {max($offset, abs([dict get $head_latency $corner] - [dict get $tile_latency $corner]))}]
    }
    puts [format "match %-20s %5.1f ps apart" $cell $offset]
    if {$best eq "" || $offset < [lindex $best 1]} { set best [list $cell $offset] }
}
[$block findInst $match] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
puts "head branch matched by [lindex $best 0]"

connect_supplies

# The head branch on routed wires
# Over the tiles the trunk runs on M7 with nothing beside it, but the head
# branch snakes through the head on M6 among the head's own signals. On the
# first extracted column at the R24 outline each 120 um stage of the branch
# carried 13 to 21 fF of coupling against under 1 fF on the trunk's, which put
# the branch's tap 66 ps after tile 0's clock pin at FF where the estimate had
# it 5 ps after, and tile 0 to head missed hold by 14.7 ps (R26). A rule of
# four times the minimum spacing on the branch nets kept the neighbours off,
# but the detailed route then took 146 minutes and 30 GB against about 30
# minutes without it (R28), so the branch keeps the default rules and the
# column's ECO stage (flow/column/eco.tcl) sets the branch's threshold voltage
# on the extracted wires instead.

# Keep repair off the trunk
foreach cell [concat $trunk_cells $branch [list [$gate getName] [$root_buffer getName]]] {
    set_dont_touch [get_cells $cell]
}
foreach cell [concat [list [$gate getName]] $trunk_cells [lrange $branch 0 end-1]] {
    set_dont_touch [get_nets [[[output_iterm [$block findInst $cell]] getNet] getName]]
}

# Report the trunk latency at the tile pins and at the head's tap
estimate_parasitics -placement
write_latency_report $report_dir/trunk_latency.txt [concat $tile_pins [list $tile_stage $head_stage [lindex $branch end]/Y]] \
    $corners [list "tile branch stages (um): [lmap length $lengths {format %.1f $length}]" \
    "head branch stages (um): [lmap length $head_lengths {format %.1f $length}]"]

file mkdir $out_dir/trunk
write_db $out_dir/trunk/xeq_column.odb
stage_end trunk
