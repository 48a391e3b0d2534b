# Head domain
# The head sits on VDD in a fence of its own, and every other column cell is on VDD_COL.

set head_region_name head

proc head_box {} {
    set region [[ord::get_db_block] findRegion $::head_region_name]
    return [lindex [$region getBoundaries] 0]
}

proc in_head {inst} {
    set box [head_box]
    lassign [$inst getLocation] x y
    return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# Put new cells that the placer left in the head area into the head's group
# Repair and port buffers join no group, and those that serve the head lie in its area.
proc claim_head_cells {} {
    set block [ord::get_db_block]
    set group [$block findGroup $::head_region_name]
    set claimed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
        if {[in_head $inst]} {
            $group addInst $inst
            incr claimed
        }
    }
    puts "claimed $claimed cells for the head"
}

# Connect supplies by rule, then the head's cells and taps to VDD
# add_global_connection -region leaves a region's cells on the first rule's
# net without an error, so the head is connected here and counted.
proc connect_supplies {} {
    global_connect
    set block [ord::get_db_block]
    set vdd [$block findNet VDD]
    if {$vdd eq "NULL"} {
        set vdd [odb::dbNet_create $block VDD]
        $vdd setSpecial
        $vdd setSigType POWER
    }
    set head 0
    set body 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set power [$inst findITerm VDD]
        if {$power eq "NULL"} continue
        if {[$inst getGroup] ne "NULL" || ([string match TAPCELL* [[$inst getMaster] getName]] && [in_head $inst])} {
            $power connect $vdd
            incr head
        } else {
            incr body
        }
    }
    puts "supplies: $head cells on VDD, $body cells on VDD_COL"
}

# Put the buffers of the head's own ports into the head, and leave those of
# the processor and tile scan ports in the side channels on VDD_COL
proc claim_port_buffers {} {
    set block [ord::get_db_block]
    set group [$block findGroup $::head_region_name]
    set claimed 0
    foreach bterm [$block getBTerms] {
        if {[string match proc_* [$bterm getName]] || [string match scan_tile_* [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] eq "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
                $group addInst $inst
                incr claimed
            }
        }
    }
    puts "claimed $claimed port buffers for the head"
}

# Keep the tile 0 outputs straight onto their clamps, which must be the first
# cells in the head while the tile rail can be off
proc hold_clamp_nets {} {
    set held 0
    foreach iterm [[[ord::get_db_block] findInst u_tile_0] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isOutputSignal] || !([string match up_out_* $pin] || $pin eq "sync_up_out")} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "$held tile 0 nets held onto their clamps"
}

# Stop on any cell between a tile 0 output and its clamp
proc check_clamp_nets {} {
    set broken {}
    foreach iterm [[[ord::get_db_block] findInst u_tile_0] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isOutputSignal] || !([string match up_out_* $pin] || $pin eq "sync_up_out")} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            if {![string match u_head.u_spine_datapath.u_clamp.g_bit*.u_and [[$load getInst] getName]]} {
                lappend broken "$pin -> [[$load getInst] getName]"
            }
        }
    }
    if {[llength $broken]} { error "[llength $broken] tile 0 outputs reach no clamp first: [lrange $broken 0 4]" }
    puts "every tile 0 output meets its clamp first"
}

# Head-side pins of the nets into tile 0: down bus, barrier, offset and reset
proc tile_0_inputs {} {
    return [get_pins {u_tile_0/down_in_data* u_tile_0/down_in_valid* u_tile_0/sync_down_in
        u_tile_0/column_offset* u_tile_0/rst_n}]
}

# Keep the wires between neighbouring tiles straight
# Each tile carries the hold margin of its own hops, so repair leaves these
# nets alone and any miss shows in the reports.
proc hold_tile_hops {} {
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getBTermCount] || [$net getITermCount] < 2} continue
        set tiles_only 1
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} { set tiles_only 0; break }
        }
        if {$tiles_only} {
            $net setDoNotTouch 1
            incr held
        }
    }
    puts "$held nets between tiles held"
}
