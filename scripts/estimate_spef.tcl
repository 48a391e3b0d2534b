# Estimated parasitics of a placed database

source $::env(FLOW_DIR)/common.tcl
set database $::env(CHECK_DB)
set design [file rootname [file tail $database]]
set_thread_count 4
suppress_message STA 1212

# Load the database with the slow corner, the tile by its view in the column
set macro_libs {}
if {$design eq "xeq_column"} {
    lappend macro_libs $::env(TILE_VIEW)
}
load_checkpoint $database slow $macro_libs
read_sdc_strict constraints/$design.func.sdc

# Estimate wire RC from placement, clock nets as M5
set_wire_parasitics
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF).[pid].tmp
file rename -force $::env(CHECK_SPEF).[pid].tmp $::env(CHECK_SPEF)
puts "wrote estimated parasitics of $design to $::env(CHECK_SPEF)"
