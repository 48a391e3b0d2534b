# Column head clock tree and timing repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
source $::env(FLOW_DIR)/column/clock.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
stage_start cts

load_corners $out_dir/trunk/xeq_column.odb $corners \
    [dict create slow $tile_dir/views/xeq_tile.slow.lib fast $tile_dir/views/xeq_tile.fast.lib]
set block [ord::get_db_block]
read_sdc_strict constraints/xeq_column.func.sdc
set_wire_parasitics
set_dont_use_cells
hold_clamp_nets
hold_tile_hops

# Find the taps: the end of the head's branch and the reg_clk port buffer
set head_tap ""
foreach inst [$block getInsts] {
    if {[string match clock_head_0_1_* [$inst getName]]} { set head_tap [[output_iterm $inst] getNet] }
}
if {$head_tap eq ""} { error "the head's clock branch is missing" }
set reg_net [clock_root_net reg_clk]
set taps [list [$head_tap getName] [$reg_net getName]]
puts "clock taps: $taps"

# Give reg_clk's port buffer a cell outside the tree's buffer list
# The tree builder takes a net that one of its own buffers drives as built
# already, and left the 46 reg_clk registers on the BUFx4 port buffer.
[[net_driver $reg_net] getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Build the head's trees below the taps
# Only the listed nets get a tree, so the trunk and the tile pins stay as built.
clock_tree_synthesis -clk_nets $taps -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
claim_head_cells
detailed_placement
connect_supplies

# Delay the head's tree to the tiles' register latency
# The ninth branch matches the trunk down to the leaf buffers, but each tile
# adds its own tree, which is longer than the head's. Below the leaves, the
# target at each corner is the last trunk stage to the tile pins plus the
# mid-point of the clock-tree arcs of the tile's view. Every wire is
# estimated as M7, which came within 3 ps of extraction below the leaves
# (R13), while the trunk above them read 20 ps long. Buffers go in one at a
# time ahead of the head tree's roots while the worst gap over the corners
# shrinks, and each takes the size that leaves the least.
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer M7
set_wire_rc -clock -layer M7
estimate_parasitics -placement
set head_registers {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {![string match u_tile_* $name]} { lappend head_registers $name }
}
set tile_leaves {}
set head_leaf ""
foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_(0_1|2_3|4_5|6_7)_[0-9]+$} [$inst getName]]} { lappend tile_leaves [$inst getName]/A }
    if {[string match clock_head_0_1_* [$inst getName]]} { set head_leaf [$inst getName]/A }
}
if {[llength $tile_leaves] != 4 || $head_leaf eq ""} { error "trunk leaves not found: $tile_leaves, head $head_leaf" }
set tile_insertion [dict create \
    slow [liberty_clock_insertion $tile_dir/views/xeq_tile.slow.lib] \
    fast [liberty_clock_insertion $tile_dir/views/xeq_tile.fast.lib]]
set tile_pin_latency [mean_latency [lmap tile {0 1 2 3 4 5 6 7} {format u_tile_%d/clk $tile}]]
set tile_leaf_latency [mean_latency $tile_leaves]
set head_leaf_latency [mean_latency [list $head_leaf]]
set target [dict map {corner latency} $head_leaf_latency {
    expr {$latency + [dict get $tile_pin_latency $corner] - [dict get $tile_leaf_latency $corner] \
        + [dict get $tile_insertion $corner]}
}]

proc head_gap {registers target} {
    set head [mean_latency $registers]
    set worst 0.0
    set gaps {}
    dict for {corner time} $target {
        set gap [expr {$time - [dict get $head $corner]}]
        lappend gaps [format "%s %.1f" $corner $gap]
        set worst [expr {max($worst, abs($gap))}]
    }
    return [list $worst [join $gaps ", "]]
}

set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
lassign [head_gap $head_registers $target] worst gaps
puts [format "head tree: %d registers, target %s, gap %s" [llength $head_registers] \
    [join [dict values [dict map {corner time} $target {format "%s %.1f" $corner $time}]] ", "] $gaps]
set delay_buffers {}
set chain_net $head_tap
while {[llength $delay_buffers] < 8} {
    set loads {}
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [iterm_name $iterm] }
    }
    set name [add_buffer [lindex $delay_cells 0] [$chain_net getName] $loads \
        [iterm_centre [net_driver $chain_net]] clock_head_delay_[llength $delay_buffers]_]
    set inst [$block findInst $name]
    set best ""
    foreach cell $delay_cells {
        replace_cell $name $cell
        estimate_parasitics -placement
        lassign [head_gap $head_registers $target] cell_worst cell_gaps
        if {$best eq "" || $cell_worst < [lindex $best 1]} { set best [list $cell $cell_worst $cell_gaps] }
    }
    if {[lindex $best 1] >= $worst} {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        break
    }
    replace_cell $name [lindex $best 0]
    estimate_parasitics -placement
    lappend delay_buffers $name
    set chain_net [[output_iterm $inst] getNet]
    lassign [lrange $best 1 2] worst gaps
    puts "head tree: $name as [lindex $best 0], gap $gaps"
}
puts "head tree delayed by [llength $delay_buffers] buffers, worst gap [format %.1f $worst] ps ($gaps)"
set_wire_parasitics
claim_head_cells
detailed_placement
connect_supplies
foreach name $delay_buffers {
    set_dont_touch [get_cells $name]
}

# Repair slew, capacitance and fanout again, with scan enable and scan mode free
unset_case_analysis [get_ports {scan_enable scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# Split the long scan-enable nets of the head
# One such net of 53 loads over some 50 um read 0.34 to 0.36 ns of slew at its
# far SE pins in sign-off, against 0.32 ns, with 51 to 60 ps at its driver
# (R11, R12). Its extracted resistors sum to 20 kohm for 17 fF of wire, and
# the flow's estimate saw no violation even with a 20% margin. A wire-length
# cap on every net cost 44 ps of setup, and the buffers that it put in the
# side channels on nets to the tiles left shorts against the tiles'
# blockages at their west edge in detailed routing. So only the head's own
# nets of SE pins are opened to it, and the column clock gate is freed
# meanwhile, since the resizer stops on a dont-touch load pin (RSZ-3006).
set scan_enable_nets [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set scan_enable_nets [[$iterm getNet] getName] 1 }
}
foreach name [dict keys $scan_enable_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { dict unset scan_enable_nets $name; break }
    }
}
set held {}
foreach net [$block getNets] {
    if {[dict exists $scan_enable_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set gate_cell [get_cells $column_gate_name]
unset_dont_touch $gate_cell
estimate_parasitics -placement
repair_design -max_wire_length 40
set_dont_touch $gate_cell
foreach net $held { $net setDoNotTouch 0 }
puts "split scan-enable nets: [dict size $scan_enable_nets] nets opened, [llength $held] held"
claim_head_cells
detailed_placement
connect_supplies
read_sdc_strict constraints/xeq_column.func.sdc
estimate_parasitics -placement

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/xeq_column.func.sdc
estimate_parasitics -placement
write_report $report_dir/cts_clock.txt {
    report_clock_latency -scenes slow
    report_clock_latency -scenes fast
    report_clock_skew -setup
    report_clock_skew -hold
}
report_corner_slack $report_dir/cts_unrepaired.txt $corners

# Repair setup at both corners
repair_timing -setup -setup_margin 10

# Repair hold at both corners, with scan enable free for the shift paths
# Every input needs about 60 ps at the slow corner: its budget counts from the
# registers' mean arrival of some 550 ps, and the 5% early and late derates
# part the two clock paths by more than the head tree's skew. The kit's hold
# cells give two to three times a BUFx2's delay for 1.4 times its area, so
# they are freed for this repair only. A repair that needs more than 40% of
# the cells as buffers is stopped, since the clock, not the data, is then wrong.
unset_case_analysis [get_ports scan_enable]
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 40} message]} {
    puts "warning: hold repair stopped: $message"
}

# Repair hold again behind tile 0, with more margin on the functional paths
# On the routed wires the head branch couples to the head's signals on M6
# and its tap comes later than the estimate has it, while the trunk on M7
# comes earlier: the worst tile 0 to head path read +36.8 ps at the global-
# route estimate and -14.7 ps extracted, 51.5 ps apart (R26). The clock pins
# of the head registers that tile 0 feeds take that difference on top of the
# constraints' hold uncertainty for a second repair, so that their hold
# buffers are built here, in the head behind the clamps. Scan enable is held
# at 0 for it, since the margin on those clock pins reaches their scan
# enable pins too: with scan enable free, hold buffers went onto the scan
# enable nets and their slew reached 0.63 ns at SS against 0.32 (R30).
set_case_analysis 0 [get_ports scan_enable]
set sdc [read [set channel [open constraints/xeq_column.shared.sdc]]]
close $channel
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) } $sdc -> hold_uncertainty]} {
    error "no hold uncertainty in constraints/xeq_column.shared.sdc"
}
set tile_0_hold_extra 51.5
set tile_0_fed {}
foreach end [find_timing_paths -from [get_pins {u_tile_0/up_out_* u_tile_0/sync_up_out}] -path_delay min \
        -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    foreach pin [get_pins -of_objects [get_cells -of_objects [lindex [[$end path] pins] 0]]] {
        if {[get_property $pin is_register_clock]} { lappend tile_0_fed $pin }
    }
}
if {![llength $tile_0_fed]} { error "no head register clock pin behind tile 0" }
set_clock_uncertainty -hold [expr {$hold_uncertainty + $tile_0_hold_extra}] $tile_0_fed
puts "[llength $tile_0_fed] head registers behind tile 0 at $tile_0_hold_extra ps more hold margin"
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 40} message]} {
    puts "warning: hold repair behind tile 0 stopped: $message"
}
unset_clock_uncertainty -hold $tile_0_fed
set_dont_use $hold_cells
claim_head_cells
detailed_placement
connect_supplies

# Recover the setup that the hold buffers took
# The head's registers sit at the tiles' latency, so the derates part an
# input's two clock paths by some 85 ps at the slow corner, and a spine input
# can end 2 ps short behind its hold buffers. The hold buffers are held here,
# so that only the other cells of those paths change.
read_sdc_strict constraints/xeq_column.func.sdc
estimate_parasitics -placement
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
set_dont_touch $hold_buffers
repair_timing -setup -setup_margin 40
unset_dont_touch $hold_buffers
claim_head_cells
detailed_placement
connect_supplies
check_clamp_nets

# Stop on unconstrained logic, illegal placement and unconnected supplies
read_sdc_strict constraints/xeq_column.func.sdc
check_setup_clean
estimate_parasitics -placement
check_placement -verbose
check_supply_pins

# Report timing at both corners, and hold into tile 0 at the fast corner
report_corner_slack $report_dir/cts_slack.txt $corners
write_report $report_dir/cts_timing.txt {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -to [tile_0_inputs] -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}

file mkdir $out_dir/cts
write_db $out_dir/cts/xeq_column.odb
stage_end cts
