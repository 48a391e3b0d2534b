# Synthesis

yosys -import
source $::env(FLOW_DIR)/common.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Read the kit's cells as black boxes for the instances in the RTL
foreach lib [lib_files slow] {
    read_liberty -lib $lib
}

# Read the RTL, hardened blocks as black boxes
set slang_args [list -D SYNTHESIS --top $design]
foreach block [split [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]] {
    if {$block ne ""} { lappend slang_args --blackboxed-module $block }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep apart the registers that the constraints name, which synthesis would
# otherwise merge with their equals
yosys proc
foreach wire [expr {[info exists ::env(KEEP_REGISTERS)] ? $::env(KEEP_REGISTERS) : ""}] {
    setattr -set keep 1 w:$wire %ci1
}

# Elaborate and optimize without mapping
synth -flatten -top $design -noabc
opt -purge

# Name each flop after its output bit, so that the names survive mapping
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops to DFFHQN only
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_N_} x
set dont_use_args {}
foreach cell $synth_dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [lib_files slow L] 4] {*}$dont_use_args
opt

# Map logic to the primary threshold voltage for the clock period
setundef -zero
set liberty_args {}
foreach lib [lib_files slow L] {
    lappend liberty_args -liberty $lib
}
abc -D $period_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Check and count
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
stat -json {*}$liberty_args
tee -q -o $report_dir/synth_stat.json stat -json {*}$liberty_args

file mkdir $out_dir/synth
set netlist $out_dir/synth/$design.v
write_verilog -noattr -noexpr -nohex -nodec $netlist

# Drop the parameters that the frontend leaves on black boxes, which a
# hardened block's views don't take
if {[info exists ::env(BLACKBOXES)] && $::env(BLACKBOXES) ne ""} {
    set file [open $netlist]
    set text [read $file]
    close $file
    foreach block $::env(BLACKBOXES) {
        regsub -all "\\m$block #\\(\\s*(?:\\.\\w+\\(\[^)\]*\\),?\\s*)*\\)" $text $block text
    }
    set file [open $netlist w]
    puts -nonewline $file $text
    close $file
}
