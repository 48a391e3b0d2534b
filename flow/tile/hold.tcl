# Tile hold repair

# Hold repair margins
# Flat timing of the column read hold inside each tile exactly as the tile
# alone (R22: no endpoint worse), so the tree stage keeps 1 ps. The extracted
# tile read the worst 500 endpoints of the global-route estimate up to 6.2 ps
# worse, so global route keeps another 7 ps.
set flat_hold_margin 1
set extraction_hold_margin 7

# Order each chain by clock leaf once the tree is built
# Placement order puts consecutive flops on different leaves of the clock
# tree more often than not, and those hops need hold buffers in shift. Each
# chain keeps its flops, its scan input and its scan output, and visits its
# leaves in the order of their first flop, keeping the placement order of the
# flops on one leaf.
proc order_chains_by_leaf {scan_in scan_out} {
    set block [ord::get_db_block]
    set hops 0
    set crossings 0
    set chains 0
    while {[$block findBTerm "$scan_in\[$chains\]"] ne "NULL"} { incr chains }
    if {!$chains} { error "no $scan_in ports" }
    for {set chain 0} {$chain < $chains} {incr chain} {
        # Follow the chain from its scan input to its scan output
        set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        set flops {}
        set head_net ""
        for {set step 0} {$step < 100000} {incr step} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next [list flop $inst]
                } elseif {$flops eq {} && [string match BUF* $master]} {
                    set next [list buffer $inst]
                }
                if {$next ne ""} break
            }
            if {$next eq ""} break
            lassign $next kind inst
            if {$kind eq "buffer"} {
                set net [[$inst findITerm Y] getNet]
                continue
            }
            if {$head_net eq ""} { set head_net $net }
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {[llength $flops] < 2} { error "scan chain $chain: [llength $flops] flops found from $scan_in\[$chain\]" }

        # Find the cell that takes the last stage towards the scan output
        set tail ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                set reaches 0
                for {set depth 0} {$depth < 4 && !$reaches} {incr depth} {
                    if {[llength [$out getBTerms]]} {
                        set reaches [expr {[[lindex [$out getBTerms] 0] getName] eq "$scan_out\[$chain\]"}]
                        break
                    }
                    set follow ""
                    foreach load [$out getITerms] {
                        if {![$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} { set follow $load }
                    }
                    if {$follow eq ""} break
                    set out [[[$follow getInst] findITerm Y] getNet]
                }
                if {$reaches} { set tail $iterm }
            }
        }
        if {$tail eq ""} { error "scan chain $chain: no buffer takes its last stage to $scan_out\[$chain\]" }

        # Group the flops by clock leaf, in order of each leaf's first flop
        set leaves [dict create]
        foreach flop $flops {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set ordered [concat {*}[dict values $leaves]]
        for {set moves 0} {$moves < [llength $ordered] && [string match *first_stage_reg [[lindex $ordered end] getName]]} {incr moves} {
            set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
        }

        # Connect the stages again in the new order
        set net $head_net
        set previous ""
        foreach flop $ordered {
            [$flop findITerm SI] connect $net
            if {$previous ne "" && [[[$previous findITerm CLK] getNet] getName] ne [[[$flop findITerm CLK] getNet] getName]} {
                incr crossings
            }
            incr hops
            set previous $flop
            set net [[$flop findITerm QN] getNet]
        }
        $tail connect $net
    }
    puts "scan chains ordered by clock leaf: $hops stages, $crossings hops between leaves"
}

# Nets of the scan enable tree, from the port through its buffers
# Case analysis holds scan enable in both modes, so its own paths are never
# timed at sign-off. Repair frees it to reach the shift paths, and would put
# delay cells into the tree, whose slew then breaks the limit at hundreds of
# scan enable pins. The tree is kept out of the repair.
proc scan_enable_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set frontier [list [[$block findBTerm scan_enable] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return [get_nets $nets]
}

