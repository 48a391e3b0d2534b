# Column ECO on the routed database, by threshold voltage
# Three steps mend, on the extracted wires, what the placement estimate cannot
# see, without new cells or wires: every change swaps a cell for its twin of
# another threshold voltage, which has the same footprint, pins and layout, so
# that no net is routed again.
#
# 1. The head branch. The branch snakes through the head on M6 among the
#    head's signals, and its coupling there makes it later on the extracted
#    wires than on the estimate that the tree stage balanced the head's
#    registers to the tiles' by: about 51 ps at SS and FF (R30), which the
#    tree stage's extra hold margin behind tile 0 covers only for hold at FF.
#    The first k cells of the branch, counted from the ungated root, change
#    to SLVT (to bring the head earlier) or to RVT (to make it later), for
#    every k, and the choice that brings the head's mean register arrival
#    nearest the tiles' (tile clock pins plus the tile view's clock-tree
#    mid-point) at the worse of SS and FF is kept, among those that keep the
#    setup reserve at SS and lose no hold at FF below 0 ps. With no gain of
#    more than 0.5 ps the branch is left as it is.
# 2. Slew: the driver of a net whose loads come within 5% of the Liberty
#    limit goes to SLVT (see below).
# 3. Hold that still misses at FF in any mode: a combinational head cell on
#    the failing path changes from LVT or SLVT to RVT, where the slow corner
#    leaves it the setup reserve, round after round until no miss remains or
#    no cell on a failing path can change.
#
# The stage never fails on a hold miss that remains: sign-off judges the
# result. It fails on a setup miss that it made, on a branch it cannot find,
# and on a twin whose footprint differs.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
source $::env(FLOW_DIR)/column/clock.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set report_dir $out_dir/reports
set corners {slow fast}
set modes {func shift coloff}
# Setup slack that a change keeps at the slow corner, in ps; an RVT cell is
# at most about 10 ps slower than its LVT twin at SS
set setup_reserve 40.0
set rounds 8
stage_start eco

load_corners $out_dir/route/xeq_column.odb $corners \
    [dict create slow $tile_dir/views/xeq_tile.slow.lib fast $tile_dir/views/xeq_tile.fast.lib]
foreach corner $corners { read_spef -corner $corner $out_dir/route/xeq_column.spef }
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1

# The twin of a cell at another threshold voltage, or "" where there is none
proc vt_twin {inst flavor} {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem]} { return "" }
    set twin [$::db findMaster ${stem}$flavor]
    if {$twin eq "NULL"} { return "" }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "[$twin getName] and [$master getName] differ in size"
    }
    return $twin
}

proc worst {scene side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
}

set log [open $report_dir/eco.txt w]

# Step 1: the head branch, from the ungated root to its tap
read_sdc_strict constraints/xeq_column.func.sdc
set branch {}
foreach inst [$block getInsts] {
    if {[string match clock_head_match_* [$inst getName]]} { lappend branch $inst }
}
if {[llength $branch] != 1} { error "[llength $branch] head branch match cells, not 1" }
while {1} {
    set next ""
    foreach iterm [[[output_iterm [lindex $branch end]] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clock_head_* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} break
    lappend branch $next
}
if {[llength $branch] < 2} { error "the head branch has [llength $branch] cells" }
set tap [[lindex $branch end] getName]/Y
set masters [lmap inst $branch { $inst getMaster }]
puts $log "head branch: [lmap inst $branch { $inst getName }]"
set head_registers {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {![string match u_tile_* $name]} { lappend head_registers $name }
}
set tile_insertion [dict create \
    slow [liberty_clock_insertion $tile_dir/views/xeq_tile.slow.lib] \
    fast [liberty_clock_insertion $tile_dir/views/xeq_tile.fast.lib]]
set tile_pins [lmap tile {0 1 2 3 4 5 6 7} {format u_tile_%d/clk $tile}]
set head_sample {}
for {set index 0} {$index < [llength $head_registers]} {incr index 32} {
    lappend head_sample [lindex $head_registers $index]
}
puts $log "[llength $head_registers] head registers on clk, [llength $head_sample] in the sample"
puts $log [format "%-10s %10s %10s %10s %10s %10s" choice "hold fast" "setup slow" "gap slow" "gap fast" "worst gap"]
# The branch cells are held against repair since the trunk stage; the hold is
# lifted for each swap and put back
proc swap_held {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
}
# Gap: the tiles' mean register arrival less the head's, in ps at each corner
proc try_branch {flavor count} {
    foreach inst $::branch master $::masters { swap_held $inst $master }
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $::branch $index]
        set twin [vt_twin $inst $flavor]
        if {$twin eq ""} { error "[[$inst getMaster] getName] has no $flavor twin" }
        swap_held $inst $twin
    }
    # The head's mean over every register is read once; each choice reads a
    # sample of them and moves that mean by the sample's change
    if {![info exists ::head_base]} {
        set ::head_base [mean_latency $::head_registers]
        set ::sample_base [mean_latency $::head_sample]
    }
    set sample [mean_latency $::head_sample]
    set head [dict map {corner time} $::head_base { expr {$time + [dict get $sample $corner] - [dict get $::sample_base $corner]} }]
    set tiles [mean_latency $::tile_pins]
    set gaps {}
    set worst 0.0
    foreach corner {slow fast} {
        set gap [expr {[dict get $tiles $corner] + [dict get $::tile_insertion $corner] - [dict get $head $corner]}]
        lappend gaps $gap
        set worst [expr {max($worst, abs($gap))}]
    }
    set result [list [worst fast min] [worst slow max] $worst]
    puts $::log [format "%-10s %10.1f %10.1f %10.1f %10.1f %10.1f" "$flavor x $count" {*}[lrange $result 0 1] {*}$gaps $worst]
    return $result
}
set base [try_branch L 0]
lassign $base base_hold base_setup
set best [list L 0 {*}$base]
foreach flavor {SL R} {
    for {set count 1} {$count <= [llength $branch]} {incr count} {
        lassign [try_branch $flavor $count] hold setup gap
        if {$setup < min($setup_reserve, $base_setup) || $hold < min($base_hold, 0.0)} continue
        if {$gap < [lindex $best 4] - 0.5} { set best [list $flavor $count $hold $setup $gap] }
    }
}
lassign $best flavor count
try_branch $flavor $count
puts $log "kept: the first $count branch cells as $flavor"

# Step 2: drivers of nets whose loads near the slew limit, to SLVT
# Sign-off holds every pin to the kit's Liberty maximum transition, 320 ps,
# on its own extraction. A net of 96 AND3 loads behind one BUFx6f read
# 322.5 ps at SS on the extracted column (R30) where the placement estimate
# that repair_design used saw it within its margin. The driver of any net
# with a load above 304 ps (5% below the limit) at either corner changes to
# its SLVT twin, which drives harder in the same footprint. Clock nets,
# tile pins and input ports are left alone.
# Scan enable and scan mode are freed, since a net held constant by case
# analysis reads a default slew (700 ps on scan enable nets) rather than its own.
set slew_limit 320.0
set slew_reserve 304.0
read_sdc_strict constraints/xeq_column.func.sdc
unset_case_analysis [get_ports {scan_enable scan_mode}]
set faster 0
foreach net [get_nets *] {
    set driver ""
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver $pin; continue }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst <= $slew_reserve || $driver eq ""} continue
    set inst [$block findInst [string map {"\\" ""} [get_full_name [get_cells -of_objects $driver]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(clock_|clkbuf_|clkload)} [$inst getName]]} continue
    set twin [vt_twin $inst SL]
    if {$twin eq "" || [$inst getMaster] eq $twin} continue
    puts $log [format "  %s %s -> %s (load slew %.1f ps)" [$inst getName] [[$inst getMaster] getName] [$twin getName] $worst]
    swap_held $inst $twin
    incr faster
}
puts $log "$faster drivers changed to SLVT for slew"
set over 0
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $slew_limit} {
            if {$over < 10} { puts $log [format "  still %.1f ps at %s" $slew [get_full_name $pin]] }
            incr over
        }
    }
}
puts $log "$over pins above $slew_limit ps after the change"

# Step 3: head cells on paths that still miss hold at FF, to RVT
set changed 0
foreach mode $modes {
    read_sdc_strict constraints/xeq_column.$mode.sdc
    puts $log [format "before %s: hold at fast %.1f ps, setup at slow %.1f ps" $mode [worst fast min] [worst slow max]]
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
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} break
                if {[regexp {^(SDF|DFF|ICG|DLL)} [[$inst getMaster] getName]]} break
                if {[get_property $pin direction] ne "output" || [$inst getGroup] eq "NULL"} continue
                if {![regexp {_(L|SL)$} [[$inst getMaster] getName]]} continue
                set twin [vt_twin $inst R]
                if {$twin eq "" || [get_property $pin slack_max] < $setup_reserve} continue
                puts $log [format "  %s round %d: %s %s -> %s (hold %.1f ps at %s)" $mode $round \
                    [$inst getName] [[$inst getMaster] getName] [$twin getName] [expr {1e12 * [$end slack]}] \
                    [get_full_name [lindex [[$end path] pins] 0]]]
                swap_held $inst $twin
                incr swaps
                break
            }
        }
        incr changed $swaps
        if {!$swaps} break
    }
    puts $log [format "after  %s: hold at fast %.1f ps, setup at slow %.1f ps" $mode [worst fast min] [worst slow max]]
}
# A later mode's changes can slow an earlier mode's paths
set failed {}
foreach mode $modes {
    read_sdc_strict constraints/xeq_column.$mode.sdc
    puts $log [format "final  %s: hold at fast %.1f ps, setup at slow %.1f ps" $mode [worst fast min] [worst slow max]]
    if {[worst slow max] < 0} { lappend failed $mode }
}
puts $log "$changed head cells changed to RVT"
close $log
puts [exec cat $report_dir/eco.txt]
if {[llength $failed]} { error "the ECO left setup negative in [join $failed {, }]" }

write_db $out_dir/route/xeq_column.eco.odb
stage_end eco
