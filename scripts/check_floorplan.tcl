# Tile floorplan and scan check
#
# Usage: openroad -exit -no_splash scripts/check_floorplan.tcl
# with CHECK_ODB set to a placed tile database. Exits non-zero on any miss.

set odb $::env(CHECK_ODB)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
puts "check_floorplan: reading $odb"
if {![file exists $odb]} {
    puts "check_floorplan: FAIL database $odb is missing"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_floorplan: FAIL no block in $odb"
    exit 1
}

set failures 0
proc miss {message} {
    global failures
    incr failures
    puts "check_floorplan: FAIL $message"
}
proc pass {message} {
    puts "check_floorplan: ok   $message"
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Outline and aspect ratio
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
if {$aspect < 2.4 || $aspect > 2.6} {
    miss [format "aspect ratio %.2f is outside 2.4 to 2.6" $aspect]
} else {
    pass [format "outline %.2f x %.2f um, aspect %.2f" $width $height $aspect]
}

# Utilization of the core by cells, taps and fill aside
# The plan is 52% on the routed tile, judged from 51% to 53%. From placement to
# routing the clock tree, the hold buffers and repair added 20% of cell area
# (R24: 3,691 to 4,430 um2), so a placed database, one with no signal wires
# yet, is judged from 40% to 46%.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![$inst isPlaced]} { incr unplaced }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    lassign {routed 51.0 53.0} stage low high
} else {
    lassign {placed 40.0 46.0} stage low high
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization < $low || $utilization > $high} {
    miss [format "utilization %.1f%% of the %s tile is outside %.0f%% to %.0f%%" $utilization $stage $low $high]
} else {
    pass [format "utilization %.1f%% of the %s tile, within %.0f%% to %.0f%%" $utilization $stage $low $high]
}
if {$unplaced} {
    miss "$unplaced cells are not placed"
}

# Keep-outs: the tile has no macros and no blockage, so nothing may sit on the die edge
set blockages [llength [$block getBlockages]]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros} {
    miss "$macros macros in the tile"
} else {
    pass "no macros, $blockages placement blockages"
}

# Sides of the ports, by pattern
set sides {
    north {up_out_data* up_out_valid* down_in_data* down_in_valid* sync_up_out sync_down_in column_offset* rst_n}
    south {up_in_data* up_in_valid* down_out_data* down_out_valid* sync_up_in sync_down_out column_offset_out* rst_n_out}
    west {position* scan_enable scan_in*}
    east {scan_out*}
}
# Find the edge a pin sits on, and its centre and layer
proc pin_place {bterm} {
    global width height
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    set edge inside
    if {[microns [$box yMax]] >= $height - 0.01} { set edge north }
    if {[microns [$box yMin]] <= 0.01} { set edge south }
    if {[microns [$box xMin]] <= 0.01} { set edge west }
    if {[microns [$box xMax]] >= $width - 0.01} { set edge east }
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    return [list $edge $x $y $layer]
}

set checked 0
set wrong_side 0
set high_layer 0
set places {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] edge x y layer
    dict set places $name [list $edge $x $y]
    if {$layer eq ""} {
        miss "port $name has no pin shape"
        continue
    }
    if {[scan $layer M%d level] == 1 && $level > 6} { incr high_layer }
    if {$name eq "clk"} {
        if {$edge ne "inside" || $layer ne "M6"} {
            miss "clk is on $edge at $layer, not inside the tile on M6"
        }
        continue
    }
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    # Processor ports 0 and 1 west, 2 and 3 east
    if {[regexp {^(proc_\w+)\[(\d+)\]$} $name -> vector bit]} {
        switch -glob $vector {
            *_data { set port [expr {$bit / 32}] }
            proc_rx_select { set port [expr {$bit / 5}] }
            default { set port $bit }
        }
        set expected [expr {$port < 2 ? "west" : "east"}]
    }
    if {$expected eq ""} {
        miss "port $name has no expected side"
        continue
    }
    incr checked
    if {$edge ne $expected} {
        incr wrong_side
        if {$wrong_side <= 10} { puts "check_floorplan:      $name is on $edge, expected $expected" }
    }
}
if {$wrong_side} {
    miss "$wrong_side of $checked ports on the wrong side"
} else {
    pass "$checked ports on their sides"
}
if {$high_layer} {
    miss "$high_layer pins above M6"
} else {
    pass "every pin on M6 or below"
}

# Straight joins between stacked tiles: south pins repeat the north x
set skewed 0
set pairs 0
for {set lane 0} {$lane < 32} {incr lane} {
    for {set bit 0} {$bit < 33} {incr bit} {
        if {$bit == 32} {
            set pairs_here [list "down_out_valid\[$lane\]" "down_in_valid\[$lane\]"]
            if {$lane < 28} { lappend pairs_here "up_in_valid\[$lane\]" "up_out_valid\[$lane\]" }
        } else {
            set index [expr {32 * $lane + $bit}]
            set pairs_here [list "down_out_data\[$index\]" "down_in_data\[$index\]"]
            if {$lane < 28} { lappend pairs_here "up_in_data\[$index\]" "up_out_data\[$index\]" }
        }
        foreach {south north} $pairs_here {
            incr pairs
            set south_x [lindex [dict get $places $south] 1]
            set north_x [lindex [dict get $places $north] 1]
            if {abs($south_x - $north_x) > 0.001} { incr skewed }
        }
    }
}
if {$skewed} {
    miss "$skewed of $pairs south pins are not below their north pins"
} else {
    pass "$pairs south pins directly below their north pins"
}

# Bit-major order on the north edge: every lane of bit b lies west of every lane of bit b + 1
set order_faults 0
for {set bit 0} {$bit < 32} {incr bit} {
    set east_of_bit -1.0
    set west_of_next 1e9
    for {set lane 0} {$lane < 32} {incr lane} {
        set here [lindex [dict get $places "up_out_data\[[expr {32 * $lane + $bit}]\]"] 1]
        set east_of_bit [expr {max($east_of_bit, $here)}]
        if {$bit < 31} {
            set next [lindex [dict get $places "up_out_data\[[expr {32 * $lane + $bit + 1}]\]"] 1]
        } else {
            set next [lindex [dict get $places "up_out_valid\[$lane\]"] 1]
        }
        set west_of_next [expr {min($west_of_next, $next)}]
    }
    if {$east_of_bit >= $west_of_next} { incr order_faults }
}
if {$order_faults} {
    miss "$order_faults bit slices overlap on the north edge"
} else {
    pass "north pins in bit-major slices"
}

# Supply: the grid ends on M6
set high_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [scan [$layer getName] M%d level] == 1 && $level > 6} { incr high_supply }
        }
    }
}
if {$high_supply} {
    miss "$high_supply supply shapes above M6"
} else {
    pass "supply grid within M1 to M6"
}

# Scan flops and chains
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} {
    miss "$plain flip-flops without scan"
} else {
    pass "[llength $flops] scan flip-flops, none without scan"
}

# Follow each chain from its scan input port through SI and QN
# After the tree and hold repair, port buffers and hold delay cells may stand
# between a port or a QN and the next SI, so the search goes on through
# buffers, delay cells and inverters (one input, one output) up to 16 deep.
proc repeater_output {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return "NULL" }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return "NULL" }
    return [[lindex $outputs 0] getNet]
}
proc next_scan_flop {net} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set ahead {}
        foreach candidate $front {
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
                set out [repeater_output [$iterm getInst]]
                if {$out ne "NULL"} { lappend ahead $out }
            }
        }
        set front $ahead
    }
    return "NULL"
}
set chains 0
set longest 0
set stitched 0
set on_chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    set visited {}
    while {$net ne "NULL"} {
        set inst [next_scan_flop $net]
        if {$inst eq "NULL" || [dict exists $visited [$inst getName]]} break
        dict set visited [$inst getName] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$length > 0} { incr stitched }
    incr on_chains $length
    set longest [expr {max($longest, $length)}]
}
set limit [expr {400 * $chains}]
if {$chains < 1} {
    miss "no scan inputs"
} elseif {[llength $flops] > $limit} {
    miss "[llength $flops] scan flops do not fit $chains chains of 400"
} elseif {$stitched == 0} {
    miss "chains are not stitched"
} elseif {$longest > 400} {
    miss "longest chain has $longest flops, over 400"
} elseif {$on_chains != [llength $flops]} {
    miss "$on_chains of [llength $flops] scan flops are on chains"
} else {
    pass "$stitched chains, longest $longest flops"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
