# Hand-off abstract, netlist with supply pins and power intent read together in OpenROAD

source $::env(FLOW_DIR)/common.tcl
set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)

proc say {message} {
    puts "handoff ($::design layout): $message"
    flush stdout
}

proc fail {message} {
    say "FAIL, $message"
    exit 1
}

# Read the kit, the tile's abstract for the column, and the level's own abstract
set lefs [lef_files]
if {$design eq "xeq_column"} { lappend lefs $handoff_dir/xeq_tile.lef }
lappend lefs $handoff_dir/$design.lef
foreach lef $lefs {
    if {![file exists $lef]} { fail "$lef not found" }
    read_lef $lef
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} { fail "$handoff_dir/$design.lef holds no block $design" }
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set lef_pins [lmap mterm [$master getMTerms] { $mterm getName }]
say [format "abstract %.3f x %.3f um, %d pins" $width $height [llength $lef_pins]]

# Link the netlist with supply pins on the abstracts and compare its ports with the abstract's pins
set netlist $handoff_dir/$design.pg.v
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing [lmap pin $lef_pins { if {$pin in $ports} continue; set pin }]
set extra [lmap port $ports { if {$port in $lef_pins} continue; set port }]
if {[llength $missing] || [llength $extra]} {
    fail "abstract and netlist differ: [llength $missing] pins not in the netlist ([lrange $missing 0 4]),\
        [llength $extra] ports not in the abstract ([lrange $extra 0 4])"
}

# Stop on a supply pin left unconnected
set supply 0
set floating 0
set rails {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        incr supply
        if {[$iterm getNet] eq "NULL"} {
            incr floating
        } else {
            dict incr rails [[$iterm getNet] getName]
        }
    }
}
if {$floating} { fail "$floating of $supply supply pins in $netlist are unconnected" }
say "$netlist links, [llength [$block getInsts]] instances, its [llength $ports] ports are the abstract's pins"
say "supply pins by net: [join [lmap {net count} $rails { list $net $count }] {, }]"

# Check the power intent's supplies and references
# OpenROAD's read_upf takes no supply ports or power states, so the file is read here
# with a command of each kind that records what it names.
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supply_pins [$mterm getName] }
}
set upf [interp create -safe]
set created {}
set named {}
foreach {command kind first} {
    create_power_domain domain name create_supply_port port name create_supply_net net name
    create_pst pst name connect_supply_net net used set_domain_supply_net domain used
    add_port_state port used add_pst_state state name set_isolation isolation name
} {
    interp alias $upf $command {} upf_command $kind $first
}
proc upf_command {kind first name args} {
    if {$first eq "name"} { dict lappend ::created $kind $name } else { dict lappend ::named $kind $name }
    foreach {option value} $args {
        switch -- $option {
            -ports { foreach port $value { dict lappend ::named port $port } }
            -primary_power_net - -primary_ground_net - -isolation_power_net - -isolation_ground_net {
                dict lappend ::named net $value
            }
            -supplies { foreach port $value { dict lappend ::named port $port } }
            -pst - -domain { dict lappend ::named [string range $option 1 end] $value }
        }
    }
}
interp alias $upf upf_version {} list
interp alias $upf set_port_attributes {} port_attributes
proc port_attributes {args} {
    foreach {option value} $args {
        if {$option in {-driver_supply -receiver_supply}} {
            dict lappend ::named domain [regsub {\.primary$} $value {}]
        }
    }
}
if {[catch {$upf invokehidden source $handoff_dir/$design.upf} message]} {
    fail "$handoff_dir/$design.upf: $message"
}
dict for {kind names} $named {
    foreach name $names {
        if {![dict exists $created $kind] || $name ni [dict get $created $kind]} {
            fail "$handoff_dir/$design.upf names $kind $name, which it never creates"
        }
    }
}
set ports [lsort [dict get $created port]]
if {$ports ne [lsort $supply_pins]} {
    fail "$handoff_dir/$design.upf has supply ports $ports, the abstract $supply_pins"
}
say "$handoff_dir/$design.upf: domains [dict get $created domain], supply ports $ports as in the abstract"

# Write the outline for the layout check
set channel [open $::env(CHECK_OUTLINE) w]
puts $channel [format "%.4f %.4f" $width $height]
close $channel
say "PASS"
