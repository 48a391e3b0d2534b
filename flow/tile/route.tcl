# Tile detailed routing

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
stage_start "detailed route"

load_checkpoint $out_dir/route/xeq_tile.global.odb slow

# Route on 8 threads, the other stages take 4
set_thread_count 8
detailed_route \
    -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Stop on unrouted nets or markers left by the router
if {![design_is_routed -verbose]} { error "nets are left unrouted" }
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $report_dir/route_drc.rpt]]
}
puts "detailed route left $markers markers"
if {$markers} { error "detailed route left $markers markers, see $report_dir/route_drc.rpt" }

write_db $out_dir/route/xeq_tile.odb
stage_end "detailed route"
