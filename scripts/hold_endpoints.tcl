# Hold slack of every endpoint

# Write the worst hold path of each endpoint whose name matches, one line each
# The launch latency is the early arrival at the launch register's clock pin,
# which follows the startpoint in the path's pins, listed from the endpoint
# back. It is NA for a port. The capture
# latency is the late clock network delay at the capture register.
proc write_hold_endpoints {file pattern} {
    set rows {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {![string match $pattern $endpoint]} continue
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} continue
        set startpoint [get_property $path startpoint]
        set pins [[$path path] pins]
        set index [lsearch -exact $pins $startpoint]
        set clock_pin [expr {$index >= 0 && [string first / [get_full_name $startpoint]] >= 0 ? [lindex $pins $index+1] : ""}]
        lappend rows [list $endpoint [get_full_name $startpoint] [format %.3f $slack] \
            [format %.3f [expr {1e12 * [$path data_arrival_time]}]] [format %.3f [expr {1e12 * [$path data_required_time]}]] \
            $clock_pin [format %.3f [expr {1e12 * [$path target_clk_delay]}]]]
    }
    if {![llength $rows]} { error "no hold endpoint matches $pattern" }

    # Read the launch arrivals once the paths are done with, since a pin query can update timing
    set channel [open $file w]
    puts $channel [join {endpoint startpoint slack arrival required launch_latency capture_latency} \t]
    foreach row $rows {
        set clock_pin [lindex $row 5]
        lset row 5 [expr {$clock_pin eq "" ? "NA" : [format %.3f [get_property $clock_pin arrival_min_rise]]}]
        puts $channel [join $row \t]
    }
    close $channel
    return [llength $rows]
}
