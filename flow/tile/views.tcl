# Tile abstract and timing views
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.

source $::env(FLOW_DIR)/common.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
stage_start "views $corner"

# Time the final layout on its extracted parasitics, through the built tree
load_checkpoint $out_dir/final/xeq_tile.odb $corner
read_spef $out_dir/final/xeq_tile.spef
set writing_views 1
set ::clock_tree_built 1
read_sdc_strict constraints/xeq_tile.func.sdc

# Report the worst clock pin slew of the corner
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
set report [open $out_dir/reports/views_${corner}_clock_slew.txt w]
puts $report [format "worst clock pin slew at %s: %.1f ps (%s)" $corner $worst $worst_pin]
close $report

file mkdir $out_dir/views
write_timing_model -library_name xeq_tile_$corner -cell_name xeq_tile $out_dir/views/xeq_tile.$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/xeq_tile.lef
}
stage_end "views $corner"
