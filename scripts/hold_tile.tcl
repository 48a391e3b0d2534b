# Hold slack of the tile alone at one corner

set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set out_file $::env(OUT_FILE)
set sdc constraints/xeq_tile.func.sdc
set ::env(FLOW_DIR) flow
source flow/common.tcl
source scripts/hold_endpoints.tcl
set tool [expr {[info commands ord::get_db] eq "" ? "sta" : "openroad"}]
suppress_msg 1212

proc say {message} {
    puts "hold tile ($::parasitics, $::tool): $message"
    flush stdout
}

# Read the constraints, strictly where openroad offers it
proc read_constraints {file} {
    if {$::tool eq "openroad"} { read_sdc_strict $file } else { read_sdc $file }
}

foreach file [concat [lib_files $corner] [list $sdc]] {
    if {![file exists $file]} { error "$file not found" }
}

# Read the tile from its database in openroad, from its netlist in sta
if {$tool eq "openroad"} {
    set database $::env(TILE_DB)
    if {![file exists $database]} { error "$database not found" }
    load_checkpoint $database $corner
    say "read $database at $corner"
} else {
    set netlist $::env(TILE_NETLIST)
    if {![file exists $netlist]} { error "$netlist not found" }
    foreach lib [lib_files $corner] { read_liberty $lib }
    read_verilog $netlist
    link_design xeq_tile
    say "read $netlist at $corner"
}
if {![llength [get_libs -quiet *]]} { error "no Liberty library of $corner loaded" }
set ::clock_tree_built 1

# Estimate the parasitics from a new global route, with the global-route stage's settings
# The database keeps no routes that estimate_parasitics can read, so the tile is
# routed again. The stage's own estimate came from an incremental route after
# its hold repair, and this one from a route of the whole tile.
if {$parasitics eq "global"} {
    if {$tool ne "openroad"} { error "global-route parasitics need openroad" }
    set_wire_parasitics
    read_constraints $sdc
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
    pin_access
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    say "parasitics estimated from global routing"
} else {
    if {![file exists $parasitics]} { error "$parasitics not found" }
    read_spef $parasitics
    say "read $parasitics"
}
read_constraints $sdc

# Check that the clock is propagated
if {![get_property [get_clocks clk] is_propagated]} { error "clk is not propagated" }
say "clk propagated, latency [format %.1f [mean_clock_arrival clk]] ps on average"

# Report the clock slew at the tile's clock port and at the cells on its net
set port_pin [sta::get_port_pin_error port [get_ports clk]]
say [format "clk port slew %.2f ps (driving cell BUFx4), arrival %.2f to %.2f ps" [get_property $port_pin slew_max_rise] \
    [get_property $port_pin arrival_min_rise] [get_property $port_pin arrival_max_rise]]
set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {![llength $loads]} { error "nothing on the clk net" }
foreach load $loads {
    say [format "clock load %s slew %.2f ps, arrival %.2f to %.2f ps" [get_full_name $load] \
        [get_property $load slew_max_rise] [get_property $load arrival_min_rise] [get_property $load arrival_max_rise]]
}

# Write every endpoint in the functional mode, then with scan enable free
set count [write_hold_endpoints $out_file.func.tsv *]
say "func: $count endpoints, worst hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, $out_file.func.tsv"
unset_case_analysis [get_ports scan_enable]
set count [write_hold_endpoints $out_file.scan_free.tsv *]
say "scan enable free: $count endpoints, worst hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, $out_file.scan_free.tsv"
say done
