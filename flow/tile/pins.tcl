# Tile pins

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
stage_start pins
suppress_message PPL 70

read_db $out_dir/floorplan/xeq_tile.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set strap_m6 [centred_strap_m6 $core_height]

# Keep pins this far from the corners
set corner_gap 1.0

# Every other track of a layer between two coordinates
proc pin_sites {layer from to} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[$grid getNumGridPatternsX] > 0} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [expr {2 * [ord::dbu_to_microns $step]}]
    set sites {}
    for {set at [expr {$origin + ceil(($from - $origin) / $step) * $step}]} {$at <= $to} {set at [expr {$at + $step}]} {
        lappend sites [list [format %.3f $at] $layer]
    }
    return $sites
}

# Whether a site falls on a grid strap pair, with a track of clearance each side
proc on_strap {strap at origin track} {
    dict with strap {
        set pair [expr {2 * $width + $spacing}]
        set start [expr {$origin + $offset}]
    }
    set phase [expr {fmod($at - $start + $track + 10 * $pitch, $pitch)}]
    return [expr {$phase < $pair + 2 * $track}]
}

# Spread pins in order over a list of sites, from its first to its last
proc spread {pins sites} {
    set count [llength $pins]
    set room [llength $sites]
    if {$count > $room} { error "$count pins do not fit on $room sites" }
    set placed {}
    for {set i 0} {$i < $count} {incr i} {
        set index [expr {$count == 1 ? $room / 2 : round(double($i) * ($room - 1) / ($count - 1))}]
        lappend placed [lindex $pins $i] [lindex $sites $index]
    }
    return $placed
}

proc place_at {pin site edge} {
    global width height
    lassign $site at layer
    switch $edge {
        north { set location [list $at $height] }
        south { set location [list $at 0] }
        west  { set location [list 0 $at] }
        east  { set location [list $width $at] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}

# North and south sites on M3 and M5, two tracks apart, clear of the M5 straps
set edge_sites {}
foreach site [concat [pin_sites M3 $corner_gap [expr {$width - $corner_gap}]] \
                     [pin_sites M5 $corner_gap [expr {$width - $corner_gap}]]] {
    lassign $site x layer
    if {$layer eq "M5" && [on_strap $strap_m5 $x $core_x 0.048]} continue
    lappend edge_sites $site
}
set edge_sites [lsort -real -index 0 $edge_sites]

# Order the north pins bit-major, so that one bit of every lane lies in one
# vertical slice: up_out and down_in of each lane side by side, valid as bit 32
proc lane_bit {bus lane bit} {
    if {$bit == 32} { return "${bus}_valid\[$lane\]" }
    return "${bus}_data\[[expr {32 * $lane + $bit}]\]"
}
set north {}
for {set bit 0} {$bit <= 32} {incr bit} {
    for {set lane 0} {$lane < 32} {incr lane} {
        lappend north [lane_bit up_out $lane $bit] [lane_bit down_in $lane $bit]
    }
}
lappend north {*}{column_offset[0] column_offset[1] column_offset[2] column_offset[3]} \
    rst_n sync_up_out sync_down_in

# Place the north pins, and each south partner at the same x, so that
# stacked tiles join by straight wires
set partners {column_offset column_offset_out rst_n rst_n_out sync_up_out sync_up_in sync_down_in sync_down_out}
set north_count 0
set south_count 0
foreach {pin site} [spread $north $edge_sites] {
    place_at $pin $site north
    incr north_count
    if {[regexp {^(up_out|down_in)_(data|valid)\[(\d+)\]$} $pin -> bus kind index]} {
        set lane [expr {$kind eq "valid" ? $index : $index / 32}]
        set partner [expr {$bus eq "up_out" ? "up_in" : "down_out"}]
        if {$partner eq "up_in" && $lane >= 28} continue
        set partner [string map [list $bus $partner] $pin]
    } else {
        regexp {^(\w+)(.*)$} $pin -> base index
        set partner [dict get $partners $base]$index
    }
    place_at $partner $site south
    incr south_count
}

# East and west sites on M4, two tracks apart
set side_sites [pin_sites M4 $corner_gap [expr {$height - $corner_gap}]]

# Take the site nearest a y out of a list
proc take_site {sitesVar y} {
    upvar $sitesVar sites
    set best 0
    for {set i 0} {$i < [llength $sites]} {incr i} {
        if {abs([lindex $sites $i 0] - $y) < abs([lindex $sites $best 0] - $y)} { set best $i }
    }
    set site [lindex $sites $best]
    set sites [lreplace $sites $best $best]
    return $site
}

# Pins of one processor port
proc port_pins {port} {
    set pins {}
    foreach {bus bits} {proc_tx_data 32 proc_rx_data 32} {
        for {set bit 0} {$bit < $bits} {incr bit} {
            lappend pins "$bus\[[expr {32 * $port + $bit}]\]"
        }
    }
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend pins "proc_rx_select\[[expr {5 * $port + $bit}]\]"
    }
    foreach bus {proc_tx_valid proc_sync_req proc_rx_valid proc_sync_done} {
        lappend pins "$bus\[$port\]"
    }
    return $pins
}

# Scan pins at the height of their chain's band, the chains in bands from the south
set west_sites $side_sites
set east_sites $side_sites
set side_count 0
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {$core_y + ($chain + 0.5) * $core_height / $chains}]
    place_at "scan_in\[$chain\]" [take_site west_sites $y] west
    place_at "scan_out\[$chain\]" [take_site east_sites $y] east
    incr side_count 2
}

# Processor ports 1 and 0 up the west edge with the strap and scan enable
# between them, ports 3 and 2 up the east edge
set west [concat [port_pins 1] {position[0] position[1] position[2]} scan_enable [port_pins 0]]
foreach {pin site} [spread $west $west_sites] {
    place_at $pin $site west
    incr side_count
}
foreach {pin site} [spread [concat [port_pins 3] [port_pins 2]] $east_sites] {
    place_at $pin $site east
    incr side_count
}

# Clock in the centre on M6, on the track nearest the middle that clears the
# strap pairs, for the column trunk to drop onto
# The column's grid puts an M7 power pair over the tile's vertical centre line,
# where sign-off loads the tile, so the pin stands 5.4 um east of that line,
# midway to the next pair, where the trunk can reach it on M7.
set clock_sites [lsort -real -index 0 [pin_sites M6 [expr {$height / 2 - 3}] [expr {$height / 2 + 3}]]]
set clock_y ""
foreach site [lsort -command {apply {{a b} {
    expr {abs([lindex $a 0] - $::height / 2) < abs([lindex $b 0] - $::height / 2) ? -1 : 1}
}}} $clock_sites] {
    if {![on_strap $strap_m6 [lindex $site 0] $core_y 0.064]} {
        set clock_y [lindex $site 0]
        break
    }
}
set clock_x [expr {$width / 2 + 5.4}]
place_pin -pin_name clk -layer M6 -location [list $clock_x $clock_y] -pin_size {0.960 0.064}

# Check that every pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] pins unplaced: [lrange $unplaced 0 9]"
}

set report [open $out_dir/reports/pins.txt w]
set edge_room [llength $edge_sites]
foreach {edge count room} [list \
    north $north_count $edge_room \
    south $south_count $edge_room \
    "east and west" $side_count [expr {2 * [llength $side_sites]}]] {
    puts $report [format "%-14s %5d pins on %5d sites, %5d free, %4.1f%% filled" \
        $edge $count $room [expr {$room - $count}] [expr {100.0 * $count / $room}]]
}
puts $report "clk            M6 at ($clock_x, $clock_y)"
close $report
puts [exec cat $out_dir/reports/pins.txt]

file mkdir $out_dir/pins
write_db $out_dir/pins/xeq_tile.odb
stage_end pins
