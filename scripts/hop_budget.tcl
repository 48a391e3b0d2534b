# Hop hold budget from flat timing of the column

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set tiles 8
file mkdir $out_dir
suppress_msg 1212 198

proc say {message} {
    puts "hop budget ($::corner): $message"
    flush stdout
}

# Read the cells of the corner, both netlists and the parasitics
set ::env(FLOW_DIR) flow
source flow/common.tcl
foreach lib [lib_files $corner] {
    read_liberty $lib
}
foreach netlist [list $::env(TILE_NETLIST) $::env(COLUMN_NETLIST)] {
    if {![file exists $netlist]} { error "$netlist not found" }
    read_verilog $netlist
}
link_design xeq_column
for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $::env(TILE_SPEF)
}
read_spef $::env(COLUMN_SPEF)
say "read both netlists and their extracted parasitics"

# Take the port budgets from the head register nearest the head's mean, as flat timing does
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
    set mean [expr {[tcl::mathop::+ {*}[dict values $head]] / [dict size $head]}]
    set best ""
    dict for {pin time} $head {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} continue
        set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $pin] }
    }
    set ::flat_${clock}_reference [list -clock $clock -reference_pin [lindex $best 1]]
}
read_sdc constraints/xeq_column.func.sdc
set_propagated_clock [all_clocks]

# Clock arrivals in ps: early, late and their mean, at which the derates cancel
# Pin properties come in the library's unit (ps), path ends in seconds.
proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [list $early $late [expr {($early + $late) / 2.0}]]
}
proc ps {value} { return [expr {1e12 * $value}] }

# Mean register arrival of each tile and of the head, and each tile's clock pin
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set group [expr {[regexp {^u_tile_(\d+)/} [get_full_name $pin] -> tile] ? $tile : "head"}]
    dict lappend groups $group [arrivals $pin]
}
set table [open $out_dir/$corner.arrivals.txt w]
puts $table [format "%-6s %6s %9s %9s %9s %9s %9s %9s %9s" group flops "pin early" "pin late" \
    "pin mean" "ref early" "ref late" "ref mean" "tree"]
foreach group [concat [list head] [lsort -integer [lsearch -all -inline -not [dict keys $groups] head]]] {
    set values [dict get $groups $group]
    set count [llength $values]
    foreach index {0 1 2} name {early late mean} {
        set sum 0.0
        foreach value $values { set sum [expr {$sum + [lindex $value $index]}] }
        dict set reference $group $name [expr {$sum / $count}]
    }
    if {$group eq "head"} {
        set pin_times {"" "" ""}
    } else {
        set root [lindex [get_pins -of_objects [get_nets u_tile_$group/clk] -filter "direction == input"] 0]
        if {$root eq ""} { error "no clock root in u_tile_$group" }
        set pin_times [arrivals $root]
        dict set clock_root $group $root
    }
    dict set pin_arrival $group $pin_times
    lassign $pin_times pin_early pin_late pin_mean
    set tree [expr {$pin_mean eq "" ? "" : [dict get $reference $group mean] - $pin_mean}]
    puts $table [format "%-6s %6d %9s %9s %9s %9.1f %9.1f %9.1f %9s" $group $count \
        {*}[lmap value $pin_times {expr {$value eq "" ? "-" : [format %.1f $value]}}] \
        [dict get $reference $group early] [dict get $reference $group late] [dict get $reference $group mean] \
        [expr {$tree eq "" ? "-" : [format %.1f $tree]}]]
}
close $table
say "clock arrivals by group in $out_dir/$corner.arrivals.txt"

# Clock network pins from a path back to the clock port, latest first
proc clock_pins {path} {
    set pins {}
    foreach pin [$path pins] { lappend pins [get_full_name $pin] }
    return $pins
}

# Clock drivers from a pin back to the clock port, nearest first
# A tile's clock starts at its hierarchical pin, whose net is the column's.
proc clock_drivers {pin} {
    set drivers {}
    for {set step 0} {$step < 100} {incr step} {
        set driver ""
        foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            if {![get_property $candidate is_hierarchical]} { set driver $candidate }
        }
        if {$driver eq ""} break
        lappend drivers $driver
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set pin ""
        foreach input $inputs {
            if {[llength $inputs] == 1 || [get_property $input is_clock]} { set pin $input; break }
        }
        if {$pin eq ""} break
    }
    return $drivers
}

# Worst path of each bus at a boundary, with its clock paths parted
# The sending and receiving clock paths part at their last common pin. The
# derate below it, down to each tile's clock pin, is what the two tiles' own
# checks do not see; the derate inside the tile trees they count already. In
# the head the register's own clock pin stands in for a tile's clock pin.
proc boundary {delay through tx rx} {
    set ends [find_timing_paths -path_delay $delay -through $through -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no $delay path through [llength $through] pins" }
    set end [lindex $ends 0]
    set start ""
    foreach pin [[$end path] pins] {
        if {[get_property $pin is_register_clock]} { set start $pin; break }
    }
    if {$start eq ""} { error "no register starts the $delay path to [get_full_name [$end pin]]" }
    set capture [get_pins -of_objects [get_cells -of_objects [$end pin]] -filter "is_clock == 1"]
    set result [dict create slack [ps [$end slack]] endpoint [get_full_name [$end pin]] startpoint [get_full_name $start]]
    foreach side {tx rx} group [list $tx $rx] register [list $start [lindex $capture 0]] {
        set root [expr {$group eq "head" ? $register : [dict get $::clock_root $group]}]
        set origin [expr {$group eq "head" ? $register : [get_pins u_tile_$group/clk]}]
        dict set chains $side [lmap driver [clock_drivers $origin] {get_full_name $driver}]
        dict set roots $side $root
    }
    set common ""
    foreach name [dict get $chains tx] {
        if {[lsearch -exact [dict get $chains rx] $name] >= 0} { set common $name; break }
    }
    if {$common eq ""} { error "the clock paths to [get_full_name [$end pin]] share no pin" }
    dict set result parting $common
    lassign [arrivals [get_pins $common]] common_early common_late common_mean
    foreach side {tx rx} {
        lassign [arrivals [dict get $roots $side]] early late mean
        if {($side eq "rx") == ($delay eq "min")} {
            dict set result derate_$side [expr {($late - $mean) - ($common_late - $common_mean)}]
        } else {
            dict set result derate_$side [expr {($mean - $early) - ($common_mean - $common_early)}]
        }
        dict set result root_$side $mean
    }
    dict set result skew [expr {[dict get $result root_rx] - [dict get $result root_tx]}]
    return $result
}

# Per-tile pins of each bus and direction
proc tile_pins {tile pattern} {
    return [get_pins -quiet [lmap name $pattern {string cat u_tile_$tile/ $name}]]
}
set buses {
    down {down_in_data* down_in_valid*}
    up {up_in_data* up_in_valid*}
    sync_down {sync_down_in}
    sync_up {sync_up_in}
    config {column_offset[*] rst_n}
}
set report [open $out_dir/$corner.boundaries.txt w]
puts $report [format "%-8s %-10s %-5s %7s %7s %7s %7s %7s %7s  %-44s %-44s %s" boundary bus check slack \
    "ref rx" "ref tx" "skew" "der rx" "der tx" endpoint startpoint "parting pin"]
for {set boundary 0} {$boundary < $tiles} {incr boundary} {
    if {$boundary == 0} {
        set upper head
        set checks [list down [tile_pins 0 {down_in_data* down_in_valid*}] sync_down [tile_pins 0 sync_down_in] \
            config [tile_pins 0 {column_offset[*] rst_n}] up [tile_pins 0 {up_out_data* up_out_valid*}] \
            sync_up [tile_pins 0 sync_up_out]]
    } else {
        set upper [expr {$boundary - 1}]
        set checks [list down [tile_pins $boundary {down_in_data* down_in_valid*}] \
            sync_down [tile_pins $boundary sync_down_in] config [tile_pins $boundary {column_offset[*] rst_n}] \
            up [tile_pins $upper {up_in_data* up_in_valid*}] sync_up [tile_pins $upper sync_up_in]]
    }
    foreach {bus pins} $checks {
        if {![llength $pins]} { error "boundary $upper-$boundary: no pins for the $bus bus" }
        set rx [expr {[string match *up $bus] ? $upper : $boundary}]
        set tx [expr {[string match *up $bus] ? $boundary : $upper}]
        foreach delay {min max} {
            set result [boundary $delay $pins $tx $rx]
            dict with result {
                puts $report [format "%-8s %-10s %-5s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %-44s %-44s %s" \
                    "$upper-$boundary" $bus [expr {$delay eq "min" ? "hold" : "setup"}] $slack \
                    [dict get $reference $rx mean] [dict get $reference $tx mean] $skew $derate_rx $derate_tx \
                    $endpoint $startpoint $parting]
            }
        }
    }
}
close $report
say "worst path of each bus at each boundary in $out_dir/$corner.boundaries.txt"

# Sender's clock-to-output at each bus output, from its clock root
set outputs [open $out_dir/$corner.outputs.txt w]
puts $outputs [format "%-6s %-8s %7s %12s %12s %12s" tile bus pins "min from pin" "min from ref" "max from pin"]
for {set tile 0} {$tile < $tiles} {incr tile} {
    foreach bus {down up sync_down sync_up} pattern {{down_out_data* down_out_valid*} {up_out_data* up_out_valid*} \
            sync_down_out sync_up_out} {
        set early ""
        set late ""
        set count 0
        foreach net [get_nets [lmap name $pattern {string cat u_tile_$tile/ $name}]] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {[get_property $driver is_hierarchical]} continue
                incr count
                foreach edge {rise fall} {
                    set value [get_property $driver arrival_min_$edge]
                    if {$early eq "" || $value < $early} { set early $value }
                    set value [get_property $driver arrival_max_$edge]
                    if {$late eq "" || $value > $late} { set late $value }
                }
            }
        }
        if {!$count} { error "u_tile_$tile: no drivers of the $bus bus outputs" }
        lassign [dict get $pin_arrival $tile] pin_early pin_late pin_mean
        puts $outputs [format "%-6s %-8s %7d %12.1f %12.1f %12.1f" $tile $bus $count [expr {$early - $pin_early}] \
            [expr {$early - [dict get $reference $tile early]}] [expr {$late - $pin_late}]]
    }
}
close $outputs
say "clock-to-output of the bus outputs in $out_dir/$corner.outputs.txt"

foreach file {arrivals boundaries outputs} {
    puts [exec cat $out_dir/$corner.$file.txt]
}
say "done"
