# Column hold ECO on the routed database, by threshold voltage
# Not wired into the flow and not yet run: written for the case where the
# extracted column still misses hold at FF (R28). To use it, run it after
# route_repair.tcl and let finish.tcl load route/xeq_column.eco.odb.
# Hold that the extracted column still misses at the fast corner is mended
# without new cells or wires: a combinational cell of the head on the failing
# path changes from LVT or SLVT to its RVT twin, which has the same footprint,
# pins and layout, so that no net is routed again. A cell is changed only
# where the slow corner leaves it at least the setup reserve below. Each mode
# of sign-off is timed in turn, one round after the other, until no hold miss
# remains or no cell on a failing path can change. The stage never fails on a
# miss that remains: sign-off judges the result. It fails on a setup miss
# that it made.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
set modes {func shift coloff}
# Setup slack that a changed cell keeps at the slow corner; an RVT cell is
# at most about 10 ps slower than its LVT twin at SS
set setup_reserve 40e-12
set rounds 8
stage_start "hold eco"

load_corners $out_dir/route/xeq_column.odb $corners \
    [dict create slow $tile_dir/views/xeq_tile.slow.lib fast $tile_dir/views/xeq_tile.fast.lib]
foreach corner $corners { read_spef -corner $corner $out_dir/route/xeq_column.spef }
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1

# The RVT twin of a combinational LVT or SLVT cell, or "" for any other
proc rvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|FILL|DECAP|TIE)} $master]} { return "" }
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} { return "" }
    set twin [$::db findMaster ${stem}R]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

proc worst {scene side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
}

set log [open $report_dir/hold_eco.txt w]
set changed 0
foreach mode $modes {
    read_sdc_strict constraints/xeq_column.$mode.sdc
    set before [format "%s: hold at fast %.1f ps, setup at slow %.1f ps" $mode [worst fast min] [worst slow max]]
    puts $log "before $before"
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max 0]
        if {![llength $ends]} break
        set swaps 0
        foreach end $ends {
            # Walk the data path back from the endpoint to its launch
            set pins [lrange [[$end path] pins] 1 end]
            foreach pin $pins {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} break
                set inst_name [get_full_name $cell]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst isBlock]} break
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF|ICG|DLL)} $master]} break
                if {[get_property $pin direction] ne "output"} continue
                set twin [rvt_twin $inst]
                if {$twin eq ""} continue
                if {[get_property $pin slack_max] < $setup_reserve} continue
                puts $log [format "  %s round %d: %s %s -> %s (hold %.1f ps at %s)" $mode $round \
                    $inst_name $master [$twin getName] [expr {1e12 * [$end slack]}] \
                    [get_full_name [lindex [[$end path] pins] 0]]]
                $inst swapMaster $twin
                incr swaps
                break
            }
        }
        incr changed $swaps
        if {!$swaps} break
    }
    set after [format "%s: hold at fast %.1f ps, setup at slow %.1f ps" $mode [worst fast min] [worst slow max]]
    puts $log "after  $after"
    puts "hold eco $after"
    if {[worst slow max] < 0} {
        close $log
        error "hold eco left setup negative in $mode"
    }
}
# A later mode's changes can slow an earlier mode's paths
foreach mode $modes {
    read_sdc_strict constraints/xeq_column.$mode.sdc
    set final [format "%s: hold at fast %.1f ps, setup at slow %.1f ps" $mode [worst fast min] [worst slow max]]
    puts $log "final  $final"
    if {[worst slow max] < 0} {
        close $log
        error "hold eco left setup negative in $mode"
    }
}
puts $log "$changed cells changed to RVT"
close $log
puts [exec cat $report_dir/hold_eco.txt]

write_db $out_dir/route/xeq_column.eco.odb
stage_end "hold eco"
