# Hold slack inside the tiles from flat timing of the column

set corner $::env(CORNER)
set out_file $::env(OUT_FILE)
set sdc_file constraints/xeq_column.func.sdc
set tiles 8
set ::env(FLOW_DIR) flow
source flow/common.tcl
source scripts/hold_endpoints.tcl
suppress_msg 1212 198

proc say {message} {
    puts "hold flat ($::corner): $message"
    flush stdout
}

# Read the cells of the corner and both netlists, each tile copy from the tile netlist
foreach file [concat [lib_files $corner] [list $sdc_file $::env(TILE_NETLIST) $::env(COLUMN_NETLIST) \
        $::env(TILE_SPEF) $::env(COLUMN_SPEF)]] {
    if {![file exists $file]} { error "$file not found" }
}
foreach lib [lib_files $corner] {
    read_liberty $lib
}
foreach netlist [list $::env(TILE_NETLIST) $::env(COLUMN_NETLIST)] {
    read_verilog $netlist
    say "read $netlist"
}
link_design xeq_column
say "linked xeq_column with [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of each tile copy and of the column
for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $::env(TILE_SPEF)
}
read_spef $::env(COLUMN_SPEF)
say "parasitics: $::env(TILE_SPEF) in each tile, $::env(COLUMN_SPEF) at the column"

# Stop unless the trees are built, which the tile clock port's fanout tells
set tile_clock_loads [llength [get_pins -quiet -of_objects [get_nets u_tile_0/clk] -filter "direction == input"]]
if {$tile_clock_loads > 200} { error "clock trees not built: $tile_clock_loads loads on the tile clock port" }
set ::clock_tree_built 1

# Count the port budgets from the head register nearest the mean, as flat timing does
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set latencies [::clock_arrival::latencies]
foreach clock {clk reg_clk} {
    set head {}
    dict for {pin corners} [dict get $latencies $clock] {
        if {![string match u_tile_* [get_full_name $pin]]} { dict set head $pin [lindex [dict values $corners] 0] }
    }
    if {![dict size $head]} { error "no head register on $clock" }
    set mean [expr {[tcl::mathop::+ {*}[dict values $head]] / [dict size $head]}]
    set best ""
    dict for {pin time} $head {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} continue
        set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $pin] }
    }
    set ::flat_${clock}_reference [list -clock $clock -reference_pin [lindex $best 1]]
    say "$clock port budgets count from [get_full_name [lindex $best 1]]"
}

read_sdc $sdc_file
set_propagated_clock [all_clocks]
say "constraints: $sdc_file"

# Report the clock slew and arrival at the cells on each tile's clock port net
for {set tile 0} {$tile < $tiles} {incr tile} {
    set loads [get_pins -of_objects [get_nets u_tile_$tile/clk] -filter "direction == input"]
    set loads [lsearch -all -inline -not [lmap pin $loads { get_full_name $pin }] u_tile_$tile/clk]
    if {![llength $loads]} { error "nothing on u_tile_$tile/clk" }
    foreach load $loads {
        say [format "u_tile_$tile clock load %s slew %.2f ps, arrival %.2f to %.2f ps" $load \
            [get_property [get_pins $load] slew_max_rise] \
            [get_property [get_pins $load] arrival_min_rise] [get_property [get_pins $load] arrival_max_rise]]
    }
}

# Write every tile endpoint in the functional mode, then with scan enable free
set count [write_hold_endpoints $out_file.func.tsv u_tile_*]
say "func: $count tile endpoints, $out_file.func.tsv"
unset_case_analysis [get_ports scan_enable]
set count [write_hold_endpoints $out_file.scan_free.tsv u_tile_*]
say "scan enable free: $count tile endpoints, $out_file.scan_free.tsv"
say done
