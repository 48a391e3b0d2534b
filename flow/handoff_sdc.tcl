# Hand-off constraints of a level in one mode and corner

source $::env(FLOW_DIR)/common.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set sdc constraints/$design.$mode.sdc
stage_start "hand-off constraints of $design, $mode at $corner"

# Time the final layout on its hand-off parasitics, the column with the tile's view
set macro_libs {}
if {[info exists ::env(TILE_DIR)]} { set macro_libs [list $::env(TILE_DIR)/views/xeq_tile.$corner.lib] }
load_checkpoint $out_dir/final/$design.odb $corner $macro_libs
read_spef $handoff_dir/$design.$corner.spef

# Read the mode's constraints through the built tree, with the clock drivers that sign-off sees
set ::clock_tree_built 1
read_sdc_strict $sdc

# Count the endpoints that the mode leaves unconstrained, for the check of the written file
tee -quiet -variable log { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> unconstrained
puts "$unconstrained unconstrained endpoints in $mode"

# Write the constraints as the timer holds them
set written $handoff_dir/$design.$mode.$corner.written.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $written

# Replace each reference pin with its clock arrival
# The timer launches an input and captures an output at the reference pin's late arrival for
# setup and at its early arrival for hold, so the arrival is added to input delays and taken
# from output delays, the late one in -max delays and the early one in -min delays.
set pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set arrivals {}
set output {}
set replaced 0
foreach line $lines {
    if {![regexp $pattern $line -> command delay clock options reference ports]} {
        if {[string match "*-reference_pin*" $line]} { error "cannot read the reference pin in: $line" }
        lappend output $line
        continue
    }
    if {![dict exists $arrivals $reference]} {
        set pin [get_pins $reference]
        dict set arrivals $reference [dict create clock $clock \
            max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
    }
    set sides [lmap side {min max} { if {"-$side" in $options} { set side } else { continue } }]
    if {![llength $sides]} { set sides {min max} }
    set options [lmap word $options { if {$word in {-min -max}} continue; set word }]
    incr replaced
    foreach side $sides {
        set arrival [dict get $arrivals $reference $side]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend output [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $value $clock \
            [join [concat -$side $options]] $ports]
    }
}

# Write the file with a header that names its source and the arrivals
set file $handoff_dir/$design.$mode.$corner.sdc
set target [open $file w]
puts $target "# $design, mode $mode, corner $corner: written by flow/handoff_sdc.tcl from $sdc"
puts $target "# on the final layout and its extracted parasitics. Port delays count from the clock edge, with"
puts $target "# the clock arrival at the reference register, the one nearest the mean of each clock, added to"
puts $target "# input delays and taken from output delays (late in -max delays, early in -min delays):"
dict for {reference values} $arrivals {
    puts $target [format "#   %s at %s: late %.1f ps, early %.1f ps" \
        [dict get $values clock] $reference [dict get $values max] [dict get $values min]]
}
puts $target "# The project's constraints leave $unconstrained endpoints unconstrained in this mode, and give"
puts $target "# the reason of each exception and case analysis in $sdc and the files it reads."
puts $target "# Units are ps and fF."
puts $target [join $output \n]
close $target
puts "wrote $file, $replaced port delays counted from the reference arrivals"
stage_end "hand-off constraints of $design, $mode at $corner"
