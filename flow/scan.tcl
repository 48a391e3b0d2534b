# Scan insertion by odb
# scan_replace crashes on ASAP7, so flops are swapped and stitched here.

# Swap each DFFHQN for the SDFH of the same drive, keeping its name and nets
proc swap_scan_flops {scan_enable {instance_pattern *}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $cell -> edge drive flavor]} continue
        if {![string match $instance_pattern [$inst getName]]} continue
        set master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
        if {$master eq "NULL"} { error "no scan flop for $cell" }

        # Record the signal nets, then rebuild the instance under its own name
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "swapped $swapped flops for scan flops"
    return $swapped
}

# Number of bits of a bus port
proc port_width {name} {
    set width 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match "$name\\\[*\\\]" [$bterm getName]]} { incr width }
    }
    return $width
}

# Clock port that a flop's clock pin comes from, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Stitch the scan flops into chains by placement
# Each clock domain gets its own chains, given as {clock {chain ...} ...}. By
# default every flop shares the chains of all the scan ports. The flops of a
# domain are cut into horizontal bands of equal count, one chain each, and
# each chain snakes from west to east through its band in columns of 2 um.
# SDFH has only QN, so every chain inverts from stage to stage.
proc stitch_scan_chains {scan_in scan_out max_length {domains {}}} {
    set block [ord::get_db_block]
    if {![dict size $domains]} {
        set chains {}
        for {set chain 0} {$chain < [port_width $scan_in]} {incr chain} { lappend chains $chain }
        set domains [dict create * $chains]
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [expr {[dict exists $domains *] ? "*" : [clock_root $inst]}]
        if {![dict exists $domains $clock]} { error "[$inst getName] is clocked from '$clock', which has no chains" }
        set box [$inst getBBox]
        dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict for {clock chains} $domains {
        stitch_domain $clock [dict get $flops $clock] $chains $scan_in $scan_out $max_length
    }
    remove_unloaded_ties
}

proc stitch_domain {clock flops chains scan_in scan_out max_length} {
    set block [ord::get_db_block]
    set total [llength $flops]
    set count [llength $chains]
    set length [expr {($total + $count - 1) / $count}]
    puts "stitching $total scan flops of clock $clock into $count chains of at most $length"
    if {$length > $max_length} {
        puts "warning: chains of $length flops exceed the limit of $max_length"
    }

    set flops [lsort -integer -index 2 $flops]
    set column_width [ord::microns_to_dbu 2.0]
    for {set band 0} {$band < $count} {incr band} {
        set chain [lindex $chains $band]
        set members [lrange $flops [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]

        # Order the band in a snake
        set keyed {}
        foreach flop $members {
            lassign $flop inst x y
            set column [expr {$x / $column_width}]
            lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
        }
        set ordered {}
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend ordered [lindex $entry 0]
        }

        # End no chain on a synchronizer's first stage: move such a flop to the start
        for {set moves 0} {$moves < [llength $ordered] && [string match *first_stage_reg [[lindex $ordered end] getName]]} {incr moves} {
            set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
        }

        # Connect scan input, stages and scan output
        set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        foreach flop $ordered {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
                $output connect $net
            }
        }
        drive_output_port "$scan_out\[$chain\]" $net [lindex $ordered end]
    }
}

# Drive an output port from a net through a buffer placed beside the source
proc drive_output_port {port net source} {
    global buffer_cell
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                [$driver findITerm A] connect $net
                return
            }
            $iterm disconnect
        }
    }
    set master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
    set name [string map {[ _ ] ""} $port]_buffer
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm [lindex $buffer_cell 1]] connect $net
    [$buffer findITerm [lindex $buffer_cell 2]] connect $port_net
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED
}

# Remove tie cells left without loads
proc remove_unloaded_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} { set loaded 1 }
            }
        }
        if {!$loaded} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}
