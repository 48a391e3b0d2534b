# Flat timing of the column

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/xeq_column.func.sdc"}]
set insertion_limit 595.0
set tile_skew_limit 80.0
set column_skew_limit 100.0
set tiles 8
file mkdir $out_dir
suppress_msg 1212 198

proc say {message} {
    puts "flat timing ($::corner): $message"
    flush stdout
}

# Print one judged item and keep its verdict, an empty value failing as unmeasured
set verdicts {}
proc judge {item value limit sense} {
    if {$value eq ""} {
        set result FAIL
        set value "not measured"
    } elseif {($sense eq "min" && $value < $limit) || ($sense eq "max" && $value > $limit)} {
        set result FAIL
        set value [format "%.1f ps" $value]
    } else {
        set result PASS
        set value [format "%.1f ps" $value]
    }
    set bound [expr {$sense eq "min" ? "at least" : "at most"}]
    say [format "%-36s %13s  (%s %s ps)  %s" $item $value $bound $limit $result]
    lappend ::verdicts $result
}

# Worst slack of the paths that match, empty when none does
proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Read the cells of the corner and both netlists, each tile copy from the tile netlist
set ::env(FLOW_DIR) flow
source flow/common.tcl
foreach lib [lib_files $corner] {
    read_liberty $lib
}
foreach netlist [list $::env(TILE_NETLIST) $::env(COLUMN_NETLIST)] {
    if {![file exists $netlist]} { error "$netlist not found" }
    read_verilog $netlist
    say "read $netlist"
}
link_design xeq_column
say "linked xeq_column with [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of each tile copy and of the column
set spef_kind $::env(SPEF_KIND)
for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $::env(TILE_SPEF)
}
read_spef $::env(COLUMN_SPEF)
say "parasitics: $spef_kind ($::env(TILE_SPEF) in each tile, $::env(COLUMN_SPEF) at the column)"

# Tell whether the clock trees are built from the fanout of the tile's clock port
set tile_clock_loads [llength [get_pins -quiet -of_objects [get_nets u_tile_0/clk] -filter "direction == input"]]
set ::clock_tree_built [expr {$tile_clock_loads <= 200}]
if {$::clock_tree_built} {
    say "clock trees built, clocks propagated"
} else {
    say "clock trees not built ($tile_clock_loads loads on the tile clock port), clocks ideal"
}

# Count the port budgets from the head's registers, as the column's own sign-off does
# Flat, the tiles' registers would join the mean arrival that the constraints
# measure. The clocks are made once here to find the head register nearest the
# mean, and the constraints take it as their reference.
if {$::clock_tree_built} {
    source /opt/signoff/sdc.tcl
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    set latencies [::clock_arrival::latencies]
    foreach clock {clk reg_clk} {
        set head {}
        dict for {pin corners} [dict get $latencies $clock] {
            if {![string match u_tile_* [get_full_name $pin]]} { dict set head $pin [lindex [dict values $corners] 0] }
        }
        if {![dict size $head]} { error "no head register on $clock" }
        set mean [expr {[tcl::mathop::+ {*}[dict values $head]] / [dict size $head]}]
        set best ""
        dict for {pin time} $head {
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $rising $clock]} continue
            set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
            if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $pin] }
        }
        set ::flat_${clock}_reference [list -clock $clock -reference_pin [lindex $best 1]]
        say [format "%s port budgets count from %s, %.1f ps, the mean of %d head registers" \
            $clock [get_full_name [lindex $best 1]] [expr {1e12 * $mean}] [dict size $head]]
    }
}

# Read the column constraints
read_sdc $sdc_file
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
say "constraints: $sdc_file"

# Report setup and hold
set report $out_dir/$corner.txt
close [open $report w]
set setup [worst_slack max]
set hold [worst_slack min]
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_tns -max >> $report
report_tns -min >> $report
judge "setup, worst slack" $setup 0.0 min
judge "hold, worst slack" $hold 0.0 min

# Hold at the head to tile 0 endpoints, and back onto the clamps
set into_tile0 [get_pins {u_tile_0/down_in_* u_tile_0/sync_down_in u_tile_0/rst_n u_tile_0/column_offset[*]}]
set from_tile0 [get_pins {u_tile_0/up_out_* u_tile_0/sync_up_out}]
judge "setup, head to tile 0" [worst_slack max -through $into_tile0] 0.0 min
judge "setup, tile 0 to head" [worst_slack max -through $from_tile0] 0.0 min
judge "hold, head to tile 0" [worst_slack min -through $into_tile0] 0.0 min
judge "hold, tile 0 to head" [worst_slack min -through $from_tile0] 0.0 min
report_checks -path_delay min -through $into_tile0 -digits 1 >> $report

# Spine and register port paths
set spine_inputs [get_ports {spine_down_data* spine_down_valid* spine_sync_done}]
set spine_outputs [get_ports {spine_up_data* spine_up_valid* spine_sync_req}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* pwr_col_enable}]
foreach {item ports direction} [list "spine inputs" $spine_inputs -from "spine outputs" $spine_outputs -to \
        "register port inputs" $reg_inputs -from "register port outputs" $reg_outputs -to] {
    judge "setup, $item" [worst_slack max $direction $ports] 0.0 min
    judge "hold, $item" [worst_slack min $direction $ports] 0.0 min
}

# Hold across the tile 3 to tile 4 boundary, both ways
set into_tile4 [get_pins {u_tile_4/down_in_* u_tile_4/sync_down_in u_tile_4/rst_n u_tile_4/column_offset[*]}]
set into_tile3 [get_pins {u_tile_3/up_in_* u_tile_3/sync_up_in}]
judge "hold, tile 3 to tile 4" [worst_slack min -through $into_tile4] 0.0 min
judge "hold, tile 4 to tile 3" [worst_slack min -through $into_tile3] 0.0 min
report_checks -path_delay min -through $into_tile4 -digits 1 >> $report
report_checks -path_delay min -through $into_tile3 -digits 1 >> $report

# Clock insertion and skew at the registers of clk, by tile and for the column
# Each latency is the mean of the early and late arrival, so that the derates cancel.
if {$::clock_tree_built} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        set name [get_full_name $pin]
        set group [expr {[regexp {^u_tile_(\d+)/} $name -> tile] ? "u_tile_$tile" : "head"}]
        dict lappend arrivals $group [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    set all {}
    dict for {group values} $arrivals {
        set values [lsort -real $values]
        set all [concat $all $values]
        set skew [expr {[lindex $values end] - [lindex $values 0]}]
        say [format "%-8s %5d registers, insertion %.1f to %.1f ps" $group [llength $values] [lindex $values 0] [lindex $values end]]
        if {$group ne "head"} {
            judge "skew inside $group" $skew $tile_skew_limit max
        }
    }
    set all [lsort -real $all]
    judge "clock insertion, largest" [lindex $all end] $insertion_limit max
    judge "skew across the column" [expr {[lindex $all end] - [lindex $all 0]}] $column_skew_limit max
    report_clock_latency -clocks clk >> $report
} else {
    judge "clock insertion and skew, no tree" "" $insertion_limit max
}

# Print each clock's earliest and latest arrival at its registers as the column's
# Liberty view counts them: clock ports undriven and no derates. An SDC cannot take
# the driving cell off a port, so the cell is set to none.
if {$::clock_tree_built} {
    foreach clock {clk reg_clk} {
        sta::set_drive_cell_cmd NULL NULL [get_ports $clock] NULL 0 0 NULL rise_fall min_max
    }
    unset_timing_derate
    foreach clock {clk reg_clk} {
        set pins [all_registers -edge_triggered -clock_pins -clock $clock]
        foreach edge {rise fall} {
            set offset [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
            set early {}
            set late {}
            foreach pin $pins {
                lappend early [get_property $pin arrival_min_$edge]
                lappend late [get_property $pin arrival_max_$edge]
            }
            set earliest [expr {[tcl::mathfunc::min {*}$early] - $offset}]
            set latest [expr {[tcl::mathfunc::max {*}$late] - $offset}]
            say [format "clock tree of %s, %s: earliest %.2f ps, latest %.2f ps, %d registers" \
                $clock $edge $earliest $latest [llength $pins]]
        }
    }
}

say "reports in $report"
set failed [llength [lsearch -all $verdicts FAIL]]
if {$failed} {
    say "FAIL, $failed of [llength $verdicts] items"
    exit 1
}
say "PASS, all [llength $verdicts] items"
