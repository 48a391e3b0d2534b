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
