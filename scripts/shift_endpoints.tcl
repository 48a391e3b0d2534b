# Shift-mode endpoints behind clock gates

source $::env(FLOW_DIR)/common.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set gates_free $::env(GATES_FREE)
file mkdir $report_dir

set macro_libs {}
if {[info exists ::env(TILE_DIR)]} { set macro_libs [list $::env(TILE_DIR)/views/xeq_tile.slow.lib] }
load_checkpoint $out_dir/final/$design.odb slow $macro_libs
set ::clock_tree_built 1

# Free the clock gates in a copy of the mode's constraints
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1, so the registers
# behind it lose their clock. The copy leaves scan_mode free, which holds the column gate's
# enable, and sets each gate's test enable to 0.
set sdc constraints/$design.shift.sdc
set gates [get_cells -hierarchical -filter "ref_name=~ICG*"]
if {$gates_free} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    regsub -line {^set_case_analysis 1 \[get_ports scan_mode\]$} $text {# scan_mode left free} text
    set sdc $report_dir/$design.shift.gates_free.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
}
read_sdc_strict $sdc
if {$gates_free} { set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name==SE"] }

# Count the registers clocked through the gates, across the clock buffers behind them
set gated_registers 0
set gated_tiles 0
set nets [get_nets -of_objects [get_pins -of_objects $gates -filter "lib_pin_name==GCLK"]]
while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match *DF* $master] || [string match *DHL* $master] || [string match *DLL* $master]} {
            incr gated_registers
        } elseif {$master eq "xeq_tile"} {
            incr gated_tiles
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
    }
    set nets $next
}

# Count the unconstrained endpoints
tee -quiet -variable log { check_setup -verbose -unconstrained_endpoints }
set suffix [expr {$gates_free ? "gates_free" : "as_written"}]
set channel [open $report_dir/$design.$suffix.endpoints.txt w]
puts $channel $log
close $channel
set unconstrained 0
if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> unconstrained] && [regexp -nocase {unconstrained} $log]} {
    error "unparsed check_setup output"
}
set line "$design shift ($suffix): [llength $gates] clock gates, $gated_registers registers and $gated_tiles tiles behind them, $unconstrained unconstrained endpoints"
puts $line
set channel [open $report_dir/$design.$suffix.txt w]
puts $channel $line
close $channel
