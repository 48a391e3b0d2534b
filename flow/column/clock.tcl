# Column clock trunk geometry

set column_gate_name u_head.u_column_clock_gate.u_icg

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$net getName] has no driver"
}

# Net behind the port buffer of a clock port
proc clock_root_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} { error "$port drives [llength $loads] pins, not one port buffer" }
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "$port has no port buffer"
}

# Bottom and top of each tile
proc tile_span {tile} {
    set box [[[ord::get_db_block] findInst u_tile_$tile] getBBox]
    return [list [um [$box yMin]] [um [$box yMax]]]
}

# Centre of the channel above a tile, under the head for tile 0
proc channel_above {tile} {
    set top [lindex [tile_span $tile] 1]
    if {$tile == 0} {
        set above [um [[head_box] yMin]]
    } else {
        set above [lindex [tile_span [expr {$tile - 1}]] 0]
    }
    return [expr {($top + $above) / 2}]
}

# Snap a location to the nearest site of the row that holds it
proc legal_spot {x y} {
    set block [ord::get_db_block]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set bottom [um [$box yMin]]
        if {abs($bottom - $y) > 0.3} continue
        if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} continue
        set site [um [[$row getSite] getWidth]]
        set x_snap [expr {[um [$box xMin]] + round(($x - [um [$box xMin]]) / $site) * $site}]
        set distance [expr {abs($bottom - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $x_snap $bottom $distance] }
    }
    if {$best eq ""} { error "no row at ($x, $y)" }
    return [lrange $best 0 1]
}

# Manhattan length from a driver's output pin to a load pin
proc pin_distance {from to} {
    lassign [iterm_centre $from] x1 y1
    lassign [iterm_centre $to] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
}

# Latest rising clock arrival at a pin, in ps at each corner
proc pin_latency {pin {side max}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
        set time [expr {1e12 * [$path arrival]}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
    }
    $paths finish
    return $found
}

# Centres of the channels above each tile, under the head for tile 0
proc channel_centres {} {
    set centres {}
    for {set tile 0} {$tile < 8} {incr tile} { lappend centres [channel_above $tile] }
    return $centres
}

proc nearest {value candidates} {
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {abs($candidate - $value) < abs($best - $value)} { set best $candidate }
    }
    return $best
}

# Points at the given Manhattan lengths one after another inside a box
# Each wire runs east or west as far as it can, then down or up for the rest;
# or it runs down or up as far as it can, then east or west. The first choice
# runs east and west in turn, stepping down where a row runs out; where a
# later wire then finds no room, the search goes back and tries the others.
proc snake {start lengths box} {
    set found [snake_search $start $lengths $box 1]
    if {$found eq ""} { error "wires of [lmap l $lengths {format %.1f $l}] um do not fit in the box $box" }
    return [lindex $found 0]
}

proc snake_search {start lengths box east} {
    if {[llength $lengths] == 0} { return [list {}] }
    lassign $start x y
    lassign $box x_min y_min x_max y_max
    set length [lindex $lengths 0]
    foreach h [list $east [expr {!$east}]] {
        set room_h [expr {$h ? $x_max - $x : $x - $x_min}]
        foreach v {-1 1} {
            set room_v [expr {$v < 0 ? $y - $y_min : $y_max - $y}]
            foreach horizontal_first {1 0} {
                if {$horizontal_first} {
                    set dx [expr {min($length, $room_h)}]
                    set dy [expr {$length - $dx}]
                } else {
                    set dy [expr {min($length, $room_v)}]
                    set dx [expr {$length - $dy}]
                }
                if {$dx > $room_h + 1e-6 || $dy > $room_v + 1e-6} continue
                set point [list [expr {$h ? $x + $dx : $x - $dx}] [expr {$y + $v * $dy}]]
                set rest [snake_search $point [lrange $lengths 1 end] $box [expr {!$h}]]
                if {$rest ne ""} { return [list [concat [list $point] [lindex $rest 0]]] }
            }
        }
    }
    return ""
}

# Insert a buffer ahead of some loads of a net and return its name, which
# insert_buffer ends with a number
proc add_buffer {cell net loads location name} {
    set inst [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_out]
    return [sta::get_full_name $inst]
}

# Write the clock latency of some pins at each corner, and the spread over the tile pins
proc write_latency_report {file pins corners {notes {}}} {
    set lines [list [format "%-34s %10s %10s" pin "slow ps" "fast ps"]]
    set spread {}
    foreach pin $pins {
        set latency [pin_latency $pin]
        lappend lines [format "%-34s %10.1f %10.1f" $pin [dict get $latency slow] [dict get $latency fast]]
        if {[string match u_tile_*/clk $pin]} {
            foreach corner $corners { dict lappend spread $corner [dict get $latency $corner] }
        }
    }
    foreach corner $corners {
        set times [dict get $spread $corner]
        lappend lines [format "%-34s %10.1f" "tile skew at $corner" \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
    set channel [open $file w]
    puts $channel [join [concat $lines $notes] \n]
    close $channel
    puts [join [concat $lines $notes] \n]
}

# Mid-point of a hardened block's clock-tree arcs on its clk pin, in ps
proc liberty_clock_insertion {file} {
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    foreach side {min max} {
        set start [lsearch -glob $lines "*timing_type : ${side}_clock_tree_path;*"]
        set line [lindex [lsearch -inline -glob [lrange $lines $start [expr {$start + 3}]] {*values(*}] 0]
        if {$start < 0 || ![regexp {values\("([0-9.eE+-]+)"\)} $line -> value]} {
            error "$file has no ${side}_clock_tree_path rise arc"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Mean clock arrival of some pins at each corner, each pin midway between early and late
proc mean_latency {pins} {
    set sums {}
    foreach pin $pins {
        set late [pin_latency $pin max]
        set early [pin_latency $pin min]
        dict for {corner time} $late {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + ($time + [dict get $early $corner]) / 2.0}]
        }
    }
    return [dict map {corner sum} $sums { expr {$sum / [llength $pins]} }]
}
