# Column hand-off views
# One corner a session, as for the tile: with several loaded, every view
# gets the slow corner's clock-to-output.

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set tile_dir $::env(TILE_DIR)
set corner $::env(CORNER)
stage_start "column views $corner"

# Read the final column, which holds the tile's abstract, with the tile's
# timing view of this corner
load_checkpoint $out_dir/final/xeq_column.odb $corner [list $tile_dir/views/xeq_tile.$corner.lib]

# Extract the column's own wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $out_dir/views
write_spef $out_dir/views/xeq_column.$corner.spef

# Write the timing model from the functional constraints, clock undriven
read_spef $out_dir/views/xeq_column.$corner.spef
set writing_views 1
set ::clock_tree_built 1
read_sdc_strict constraints/xeq_column.func.sdc
set lib_file $out_dir/views/xeq_column.$corner.lib
write_timing_model -library_name xeq_column_$corner -cell_name xeq_column $lib_file

# Correct the clock tree arcs
# write_timing_model picks the earliest and the latest register by their whole
# latency but writes only the latency up to their clock pin. Where that register is
# in a tile, the tile's own tree drops out (max_clock_tree_path of clk read 292 ps
# against a min of 397 at the slow corner in R13). The arcs are written again from
# report_clock_latency, which counts the tiles' trees, with the derates off as the
# writer has them.
unset_timing_derate
set figures {}
foreach clock {clk reg_clk} {
    tee -quiet -variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 5]
    set edge ""
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set edge [expr {$from eq $to ? $from : ""}]
        } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> min max]} {
            dict set figures $clock $edge [list $min $max]
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $figures $clock $edge]} { error "report_clock_latency gave no $edge latency of $clock" }
        lassign [dict get $figures $clock $edge] min max
        if {$min > $max} { error "$clock $edge: earliest $min ps is later than latest $max ps" }
        puts [format "clock tree arcs of %s, %s: min %.2f ps, max %.2f ps" $clock $edge $min $max]
    }
}

# Put the figures into the view, counting every value replaced
set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel
set replaced 0
set pin ""
set type ""
set edge ""
set text {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge
    if {[regexp {^\s*comment\s*: "";} $line]} {
        set line {  comment : "clock tree arcs of clk and reg_clk corrected by flow/column/views.tcl";}
    } elseif {[dict exists $figures $pin] && [regexp {^(min|max)_clock_tree_path$} $type -> side]
            && [regexp {^(\s*values\(")[0-9.]+("\);)$} $line -> head tail]} {
        set index [expr {$side eq "min" ? 0 : 1}]
        set line $head[format %.5f [lindex [dict get $figures $pin $edge] $index]]$tail
        incr replaced
    }
    lappend text $line
}
if {$replaced != 8} { error "$lib_file: $replaced clock tree values replaced, not 8" }
set channel [open $lib_file w]
puts -nonewline $channel [join $text \n]
close $channel

# Write the abstract and the netlist once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/xeq_column.lef
    write_verilog $out_dir/views/xeq_column.v
}
stage_end "column views $corner"
