# Column channel check
#
# Usage: openroad -exit -no_splash scripts/check_channels.tcl with CHECK_ODB
# set to a column database that has its tiles placed. Exits non-zero on any miss.

set side_channel 8.64
set channel_min 1.08
set channel_max 10.0
set track_step 8.64
set head_height 30.24
set tolerance 0.001

set odb $::env(CHECK_ODB)
puts "check_channels: reading $odb"
if {![file exists $odb]} {
    puts "check_channels: FAIL database $odb is missing"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_channels: FAIL no block in $odb"
    exit 1
}

set failures 0
proc report {ok message} {
    global failures
    if {$ok} {
        puts "check_channels: ok   $message"
    } else {
        incr failures
        puts "check_channels: FAIL $message"
    }
}
proc microns {value} { return [ord::dbu_to_microns $value] }

# Collect the tiles from the top down
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xeq_tile"} continue
    if {![$inst isPlaced]} {
        report 0 "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    lappend tiles [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}
report [expr {[llength $tiles] == 8}] "[llength $tiles] tiles placed, 8 expected"
if {[llength $tiles] == 0} {
    puts "check_channels: FAIL, no tile to measure"
    exit 1
}
set tiles [lsort -real -decreasing -index 2 $tiles]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]

# Side channels of each tile
foreach tile $tiles {
    lassign $tile name x1 y1 x2 y2
    set left [expr {$x1 - $die_left}]
    set right [expr {$die_right - $x2}]
    report [expr {$left >= $side_channel - $tolerance && $right >= $side_channel - $tolerance}] \
        [format "%s side channels %.2f and %.2f um, at least %.2f" $name $left $right $side_channel]
}

# Channels between neighbouring tiles, and below the last
# Each channel is what the tile pitch leaves, at most 10 um and room for the
# trunk's node buffers, and the pitch is on the column's track grid.
foreach upper [lrange $tiles 0 end-1] lower [lrange $tiles 1 end] {
    set gap [expr {[lindex $upper 2] - [lindex $lower 4]}]
    report [expr {$gap >= $channel_min - $tolerance && $gap <= $channel_max + $tolerance}] \
        [format "channel between %s and %s %.2f um, at least %.2f and at most %.2f" \
            [lindex $upper 0] [lindex $lower 0] $gap $channel_min $channel_max]
    set pitch [expr {[lindex $upper 2] - [lindex $lower 2]}]
    set steps [expr {$pitch / $track_step}]
    report [expr {abs($steps - round($steps)) < 1e-4}] \
        [format "pitch from %s to %s %.2f um, %.3f steps of %.2f" [lindex $upper 0] [lindex $lower 0] $pitch $steps $track_step]
}
set bottom [expr {[lindex $tiles end 2] - $die_bottom}]
report [expr {$bottom >= $side_channel - $tolerance && $bottom <= $channel_max + $tolerance}] \
    [format "channel below %s %.2f um, at least %.2f and at most %.2f" [lindex $tiles end 0] $bottom $side_channel $channel_max]

# Head above the channel over the first tile, as wide as those between tiles
set tile_channel [expr {[lindex $tiles 0 2] - [lindex $tiles 1 4]}]
set head [expr {$die_top - [lindex $tiles 0 4] - $tile_channel}]
report [expr {$head >= $head_height - $tolerance}] \
    [format "head %.2f um above the channel over %s, at least %.2f" $head [lindex $tiles 0 0] $head_height]

if {$failures} {
    puts "check_channels: FAIL, $failures misses"
    exit 1
}
puts "check_channels: PASS, every channel within its limits and every tile on the track grid"
