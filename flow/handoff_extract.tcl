# Hand-off netlists and parasitics of a level

source $::env(FLOW_DIR)/common.tcl
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
stage_start "hand-off netlists and parasitics of $design"

read_db $out_dir/final/$design.odb
file mkdir $handoff_dir

# Write the netlist for timing and simulation without the cells that carry only supplies,
# and the one with supply pins with every instance, as the layout holds them
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v

# Stop on a physical cell left in the netlist for timing
set netlist [open $handoff_dir/$design.v]
set left [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\S*_ASAP7} [read $netlist]]
close $netlist
if {$left} { error "$left physical cells left in $handoff_dir/$design.v" }

# Extract with the kit's rules, which hold one RC model for every corner
# The database keeps the kit's via resistances, as sign-off's extraction uses them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$design.slow.spef

# Copy the extraction to the typical and fast corners
foreach corner {typ fast} {
    file copy -force $handoff_dir/$design.slow.spef $handoff_dir/$design.$corner.spef
}
stage_end "hand-off netlists and parasitics of $design"
