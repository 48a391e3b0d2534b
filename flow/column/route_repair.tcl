# Column routing repair and timing on the routed wires
# The detailed router can end with a few markers where one net meets a spot
# that it cannot leave within its own search: in the first column on the R24
# tile, two markers on the scan enable branch where it jogged on M6 inside
# tile 0 to reach the channel under it. Each net in a marker loses its wires
# and is routed again, once, with every other wire in place. Markers left
# after that round stop the stage.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
source $::env(FLOW_DIR)/column/clock.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
stage_start "route repair"

load_corners $out_dir/route/xeq_column.drt.odb $corners \
    [dict create slow $tile_dir/views/xeq_tile.slow.lib fast $tile_dir/views/xeq_tile.fast.lib]
set block [ord::get_db_block]

# The markers of the detailed route and the signal nets in them
source $::env(FLOW_DIR)/route_markers.tcl
set channel [open $report_dir/route_markers.txt]
set first [gets $channel]
close $channel
if {![regexp {^(\d+) routing markers$} $first -> markers]} { error "route_markers.txt: unparsed line '$first'" }
set nets [dict create]
foreach name [route_marker_nets $report_dir/route_drc.rpt $markers] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker net $name is not in the database" }
    if {![$net isSpecial]} { dict set nets $name $net }
}
if {$markers && ![dict size $nets]} { error "$markers markers name no signal net" }
set log [open $report_dir/route_repair.txt w]
puts $log "$markers markers after detailed route, on [dict size $nets] nets: [dict keys $nets]"
# A routed net whose pin the second pass finds without an access point stops
# it (DRT-1231, seen on a scan enable pin of the head with the trunk's spacing
# rule in place). That net loses its wires too, and the pass starts again, at
# most three times.
if {$markers} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set_routing_layers -signal M2-M7
    set_thread_count 8
    for {set attempt 1} {1} {incr attempt} {
        set output ""
        if {![catch {tee -variable output [list detailed_route -output_drc $report_dir/route_repair_drc.rpt -verbose 1]} message]} break
        if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} { error $message }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {"\\" ""} $pin]] }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DRT-1231 on $pin, which is not a connected pin: $message" }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts $log "pin $pin had no access point: [$net getName] routed again"
        puts "pin $pin had no access point: [$net getName] routed again"
    }
    set_thread_count $thread_count
    set markers [detailed_route_num_drvs]
}
puts $log "$markers markers after the repair"
close $log
puts "$markers routing markers"
if {$markers} { error "$markers routing markers remain" }

set ::clock_tree_built 1
read_sdc_strict constraints/xeq_column.func.sdc
set_wire_parasitics
check_clamp_nets

write_db $out_dir/route/xeq_column.odb

# Report timing on extracted wires
# Read the extracted wires into each corner, since one read annotates the
# first corner only
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route/xeq_column.spef
foreach corner $corners { read_spef -corner $corner $out_dir/route/xeq_column.spef }
report_corner_slack $report_dir/route_slack.txt $corners
write_report $report_dir/route_timing.txt {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -to [tile_0_inputs] -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Report the trunk latency on extracted wires
set pins {}
for {set tile 0} {$tile < 8} {incr tile} { lappend pins u_tile_$tile/clk }
foreach inst [$block getInsts] {
    if {[string match clock_trunk_0_1_* [$inst getName]] || [string match clock_head_0_1_* [$inst getName]]} {
        lappend pins [$inst getName]/A [$inst getName]/Y
    }
}
write_latency_report $report_dir/route_trunk.txt $pins $corners
stage_end "route repair"
