# Hand-off constraints read alone in OpenSTA

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$handoff_dir/$design.$mode.$corner.sdc"}]
suppress_msg 1212 198

proc say {message} {
    puts "handoff ($::design $::mode): $message"
    flush stdout
}

proc fail {message} {
    say "FAIL, $message"
    exit 1
}

# Run a command and return what it printed, failing on an error
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set output [sta::redirect_string_end]
    if {$failed} { fail "$script: $message" }
    return $output
}

# Refuse an SDC that sources, evaluates or refers to anything outside itself
if {![file exists $sdc]} { fail "$sdc not found" }
set channel [open $sdc]
set text [read $channel]
close $channel
foreach {pattern what} {
    {(?n)^\s*source\M} "sources a file"
    {-reference_pin} "keeps a reference pin"
    {\$} "uses a variable"
    {(?n)^\s*(proc|if|foreach|set)\M} "holds Tcl beyond SDC"
    {/opt/|FLOW_HOME} "names a path of the machine"
} {
    if {[regexp $pattern $text]} { fail "$sdc $what" }
}

# Read the kit's cells of the corner, the tile's view for the column, and the hand-off netlist
set ::env(FLOW_DIR) flow
source flow/common.tcl
set libs [lib_files $corner]
if {$design eq "xeq_column"} { lappend libs $handoff_dir/xeq_tile.$corner.lib }
foreach lib $libs { read_liberty $lib }
read_verilog $handoff_dir/$design.v
link_design $design
say "linked $handoff_dir/$design.v at $corner, [llength [get_cells *]] instances"

# Read the constraints, stopping on any warning
set log [captured [list read_sdc $sdc]]
set warnings [regexp -all -line {^(Warning|Error)} $log]
if {$warnings} {
    puts $log
    fail "$sdc gave $warnings warnings"
}
say "read $sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# Stop on unclocked registers, loops and the like
set problems [string trim [captured {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}]]
if {$problems ne ""} {
    puts $problems
    fail "check_setup reports [llength [split $problems \n]] lines"
}

# Stop on more unconstrained endpoints than the project's constraints leave in the mode
if {![regexp {leave (\d+) endpoints unconstrained} $text -> expected]} {
    fail "$sdc does not say how many endpoints the project's constraints leave unconstrained"
}
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} [captured {check_setup -unconstrained_endpoints}] -> unconstrained
if {$unconstrained != $expected} {
    fail "$unconstrained unconstrained endpoints, where the project's constraints leave $expected"
}
say "$unconstrained unconstrained endpoints, as with the project's constraints"

# Stop on a data port without a delay
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach {direction command} {input set_input_delay output set_output_delay} {
    set pattern [string map [list COMMAND $command] {(?n)^COMMAND .*\[get_ports \{([^\}]+)\}\]$}]
    set delayed [lmap {whole port} [regexp -all -inline $pattern $text] { set port }]
    set bare {}
    foreach port [all_${direction}s] {
        set name [get_full_name $port]
        if {$name ni $delayed && $name ni $clock_ports} { lappend bare $name }
    }
    if {[llength $bare]} { fail "[llength $bare] ${direction}s have no delay, [lrange $bare 0 4]" }
}

# Report the worst slack on the hand-off parasitics of the corner
set spef $handoff_dir/$design.$corner.spef
set log [captured [list read_spef $spef]]
if {[regexp -all -line {^(Warning|Error)} $log]} {
    puts $log
    fail "$spef does not match the netlist"
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
say [format "worst slack at %s with %s: setup %.1f ps, hold %.1f ps" $corner $spef $setup $hold]

# Compare the level's timing view of the corner with the netlist's ports
# write_timing_model gives the supply pins as plain inputs; they are taken from the power intent.
set channel [open $handoff_dir/$design.upf]
set supplies [lmap {whole port} [regexp -all -inline -line {^\s*create_supply_port\s+(\S+)} [read $channel]] { set port }]
close $channel
set lib $handoff_dir/$design.$corner.lib
set log [captured [list read_liberty $lib]]
if {[regexp -all -line {^(Warning|Error)} $log]} {
    puts $log
    fail "$lib gave warnings"
}
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {$cell eq ""} { fail "$lib holds no cell $design" }
set ports [lmap port [get_ports *] { get_full_name $port }]
set pins [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]
set missing [lmap port $ports { if {$port in $pins} continue; set port }]
set extra [lmap pin $pins {
    if {$pin in $ports || $pin in $supplies || [lsearch -glob $ports "$pin\\\[*"] >= 0} continue
    set pin
}]
if {[llength $missing] || [llength $extra]} {
    fail "$lib and the netlist differ: [llength $missing] ports not in the view ([lrange $missing 0 4]),\
        [llength $extra] pins not in the netlist ([lrange $extra 0 4])"
}
set inputs [lmap pin $supplies { if {$pin ni $pins} continue; set pin }]
say "$lib reads, its cell has the netlist's [llength $ports] ports, and [llength $inputs] supply pins as inputs"
say "PASS, $sdc reads alone with no warning, and check_setup is clean"
