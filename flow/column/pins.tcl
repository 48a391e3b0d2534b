# Column pins

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/column/head.tcl
set out_dir $::env(OUT_DIR)
stage_start pins
suppress_message PPL 70

read_db $out_dir/floorplan/xeq_column.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set head [head_box]
set head_bottom [ord::dbu_to_microns [$head yMin]]

# Layer and centre of a tile pin, in column coordinates
proc tile_pin {tile pin} {
    set inst [[ord::get_db_block] findInst u_tile_$tile]
    set box [[$inst findITerm $pin] getBBox]
    set layer ""
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] { set layer [[$shape getTechLayer] getName] }
    }
    return [list \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
}

proc place_at {pin layer edge at} {
    global width height
    switch $edge {
        north { set location [list $at $height] }
        west  { set location [list 0 $at] }
        east  { set location [list $width $at] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}

# Spine on the head's north edge, each pin straight above its lane at tile 0
set placed 0
for {set lane 0} {$lane < 32} {incr lane} {
    for {set bit 0} {$bit <= 32} {incr bit} {
        if {$bit == 32} {
            set suffix "_valid\[$lane\]"
        } else {
            set suffix "_data\[[expr {32 * $lane + $bit}]\]"
        }
        foreach {spine tile} {spine_up up_out spine_down down_in} {
            lassign [tile_pin 0 $tile$suffix] x y layer
            place_at $spine$suffix $layer north $x
            incr placed
        }
    }
}
foreach {spine tile} {spine_sync_req sync_up_out spine_sync_done sync_down_in} {
    lassign [tile_pin 0 $tile] x y layer
    place_at $spine $layer north $x
    incr placed
}

# Clock and reset at the head's north-west corner
place_at clk M5 north 2.016
place_at rst_n M3 north 3.033
incr placed 2

# Processor and scan ports beside each tile, level with the tile's pin, for a
# straight M4 wire through the side channel
set tile_master [[ord::get_db] findMaster xeq_tile]
proc tile_bus_width {bus} {
    set width 0
    foreach mterm [$::tile_master getMTerms] {
        if {[string match "$bus\\\[*\\\]" [$mterm getName]]} { incr width }
    }
    return $width
}
for {set tile 0} {$tile < 8} {incr tile} {
    foreach bus {proc_tx_data proc_rx_data proc_rx_select proc_tx_valid proc_sync_req \
                 proc_rx_valid proc_sync_done scan_in scan_out} {
        set bits [tile_bus_width $bus]
        set column_bus [expr {$bus eq "scan_in" ? "scan_tile_in" : $bus eq "scan_out" ? "scan_tile_out" : $bus}]
        for {set bit 0} {$bit < $bits} {incr bit} {
            lassign [tile_pin $tile "$bus\[$bit\]"] x y layer
            set edge [expr {$x < $width / 2 ? "west" : "east"}]
            place_at "$column_bus\[[expr {$tile * $bits + $bit}]\]" $layer $edge $y
            incr placed
        }
    }
}

# Every other M4 track on the head's west and east edges
proc head_sites {} {
    global head_bottom height
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [$grid getGridPatternY 0] origin count step
    set origin [ord::dbu_to_microns $origin]
    set step [expr {2 * [ord::dbu_to_microns $step]}]
    set sites {}
    for {set y [expr {$origin + ceil(($head_bottom + 1 - $origin) / $step) * $step}]} {$y < $height - 1} {set y [expr {$y + $step}]} {
        lappend sites $y
    }
    return $sites
}

proc spread {pins sites edge} {
    set count [llength $pins]
    set room [llength $sites]
    if {$count > $room} { error "$count pins do not fit on $room sites of the $edge edge" }
    for {set i 0} {$i < $count} {incr i} {
        set index [expr {$count == 1 ? $room / 2 : round(double($i) * ($room - 1) / ($count - 1))}]
        place_at [lindex $pins $i] M4 $edge [lindex $sites $index]
    }
    return $count
}

proc bus {name bits} {
    set pins {}
    for {set bit 0} {$bit < $bits} {incr bit} { lappend pins "$name\[$bit\]" }
    return $pins
}

# Register port, rail regulator and head scan inputs on the head's west edge,
# head scan outputs on its east edge
set west [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack \
    [bus reg_rdata 32] pwr_col_enable pwr_col_good scan_enable scan_mode [bus scan_head_in 8]]
incr placed [spread $west [head_sites] west]
incr placed [spread [bus scan_head_out 8] [head_sites] east]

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
puts $report "$placed pins placed"
close $report
puts "$placed pins placed"

file mkdir $out_dir/pins
write_db $out_dir/pins/xeq_column.odb
stage_end pins
