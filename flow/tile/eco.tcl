# Tile hold ECO on the routed database (a trial, not in the build)
#
# The global-route margin leaves the extracted tile a little short of the
# 6 ps that the tile was to keep at the fast corner for flat timing (R10:
# 5.9 ps in the flow, 4.7 ps at sign-off). This stage extracts the routed
# tile, repairs hold on those parasitics with a margin that covers the
# flow-to-sign-off difference, and routes every signal net again on the same
# placement. Every cell that was there keeps its place; only new cells are
# legalized.
#
# 'make tile-eco-trial' runs it on a copy of the routed tile. In R11 it added
# 11 delay cells, and after routing again the fast-corner hold read 5.8 ps,
# against 5.9 ps without it (setup 73.9 ps against 57.4 ps); which paths set
# the new worst hold was not read. The tile's worst hold paths before it are
# bus inputs whose minimum input delay stands in for the neighbouring tile,
# and flat timing of the final column reads them with their real drivers
# (R11). So the stage is kept out of the build.

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
set sdc constraints/xeq_tile.func.sdc
# Flow reading minus sign-off reading at FF was 1.2 ps on R10; 9 ps leaves 6
# with room for the new cells' own wires.
set hold_margin 9
stage_start "hold eco"

load_corners $out_dir/route/xeq_tile.odb $corners
set block [ord::get_db_block]
set_dont_use_cells

# Extract the routed tile with the kit's rules and time on that
proc time_extracted {spef} {
    global platform_dir corners sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
    set ::clock_tree_built 1
    read_sdc_strict $sdc
}
file mkdir $out_dir/eco
time_extracted $out_dir/eco/before.spef
report_corner_slack $report_dir/eco_before.txt $corners
unset_case_analysis [get_ports scan_enable]
report_corner_slack $report_dir/eco_before_scan_free.txt $corners

# Lock every placed cell, so that only new cells move
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}

# Repair hold with scan enable free, with the small delay cell only, as at
# global route; unchanged nets keep their extracted parasitics
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_utilization 72
reset_dont_use
set_dont_use_cells
detailed_placement

# Give the old cells their status back, and count the nets that the new
# cells touch
set added {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] status location
        if {[$inst getLocation] ne $location} { error "$name moved in the eco" }
        $inst setPlacementStatus $status
        continue
    }
    lappend added $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
puts "hold eco: [llength $added] new cells on [dict size $touched] nets"

# Route every signal net again, globally and in detail, as the routing stages do
# A first form of this stage routed only the touched nets after an
# incremental global route, and the router broke 'checkConnectivity' on
# untouched nets: a global route started in a new session gives every net
# new guides, which the old wires do not follow. So every signal wire is
# destroyed and routed on new guides; the placement stays.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "hold eco: $destroyed wires destroyed"
global_connect
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/eco_congestion.rpt -verbose

# Route on 8 threads, as the routing stage does
set_thread_count 8
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed -verbose]} { error "nets are left unrouted after the eco" }
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/eco_drc.rpt]]
}
puts "hold eco: detailed route left $markers markers"
if {$markers} { error "detailed route left $markers markers after the eco, see $report_dir/eco_drc.rpt" }

# Time the result on a new extraction
time_extracted $out_dir/eco/after.spef
report_corner_slack $report_dir/eco_after.txt $corners
unset_case_analysis [get_ports scan_enable]
report_corner_slack $report_dir/eco_after_scan_free.txt $corners
read_sdc_strict $sdc

write_db $out_dir/eco/xeq_tile.odb
stage_end "hold eco"
