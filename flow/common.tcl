# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Threshold voltages, primary first
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Corners by name: Liberty process tag
set corner_tags {slow SS typ TT fast FF}

set period_ps 1000
set thread_count 4

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped for SDFH later.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
set synth_dont_use_cells [concat $dont_use_cells SDF*]

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t

# Tile grid straps, shared with the pin placer so that no pin lands on a strap
set strap_m5 {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 1.428}

# Centre the M6 strap pairs on a core of the given height
# From an offset that left the last pair 4.4 um below the north edge, its rows
# dropped 0.48% on VDD and 0.515% on VSS against the tile's 0.4% (R06), so both
# edge gaps are made equal. The offset counts to the first strap's centre line.
proc centred_strap_m6 {core_height} {
    set strap $::strap_m6
    dict with strap {
        set pair [expr {2 * $width + $spacing}]
        set pairs [expr {int(floor(($core_height - $pair) / $pitch)) + 1}]
        set gap [expr {($core_height - ($pairs - 1) * $pitch - $pair) / 2.0}]
        set offset [expr {round(1000 * ($gap + $width / 2.0)) / 1000.0}]
    }
    return $strap
}

proc lib_files {corner {flavors ""}} {
    global lib_dir corner_tags vt_flavors vt_names
    if {$flavors eq ""} { set flavors $vt_flavors }
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach flavor $flavors {
        set vt [dict get $vt_names $flavor]
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

proc lef_files {{flavors ""}} {
    global platform_dir tech_lef vt_flavors
    if {$flavors eq ""} { set flavors $vt_flavors }
    set files [list $tech_lef]
    foreach flavor $flavors {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    return $files
}

# OpenROAD procedures, past the settings that Yosys reads
if {[info commands ord::get_db] eq ""} { return }

proc stage_start {name} {
    global thread_count
    set_thread_count $thread_count
    suppress_message STA 1212
    puts "== $name: [clock format [clock seconds] -format %H:%M:%S]"
    set ::stage_clock [clock milliseconds]
}

proc stage_end {name} {
    set seconds [expr {([clock milliseconds] - $::stage_clock) / 1000.0}]
    puts [format "== %s done in %.0f s" $name $seconds]
}

proc read_kit {corner {macro_lefs {}} {macro_libs {}}} {
    foreach lef [concat [lef_files] $macro_lefs] { read_lef $lef }
    foreach lib [concat [lib_files $corner] $macro_libs] { read_liberty $lib }
}

proc load_checkpoint {odb corner {macro_libs {}}} {
    foreach lib [concat [lib_files $corner] $macro_libs] { read_liberty $lib }
    read_db $odb
}

proc set_dont_use_cells {} {
    global dont_use_cells
    set_dont_use [get_lib_cells $dont_use_cells]
}

# Estimate wire RC from the kit's correlation, and clock nets as M5
# The kit's clock figure of 51 ohm/um is for thin layers, and the trees are routed on M5.
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Read an SDC and stop on any object that matches nothing
proc read_sdc_strict {file} {
    set failed [catch {tee -quiet -variable log [list read_sdc $file]} message]
    if {$log ne ""} { puts $log }
    if {$failed} { error "$file: $message" }
    set misses [regexp -all -line {not found|no valid objects|STA-03[0-9][0-9]} $log]
    if {$misses} {
        error "$file: $misses objects or exceptions match nothing"
    }
}

# Run a script of report commands into a file and the log
proc write_report {file script} {
    tee -file $file [list uplevel #0 $script]
}

# Stop on unconstrained endpoints, unclocked registers, loops and the like
proc check_setup_clean {} {
    tee -quiet -variable problems { check_setup -verbose }
    if {[string trim $problems] ne ""} {
        puts $problems
        error "check_setup is not clean"
    }
}

# Stop on a supply pin left off every net
proc check_supply_pins {} {
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
        }
    }
    if {$floating} { error "$floating supply pins unconnected" }
}

# Load a checkpoint with several corners, for repair across them
# Macro views come as a dict of corner and files.
proc load_corners {odb corners {macro_libs {}}} {
    define_corners {*}$corners
    foreach corner $corners {
        set libs [lib_files $corner]
        if {[dict exists $macro_libs $corner]} { lappend libs {*}[dict get $macro_libs $corner] }
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
    read_db $odb
}

# Report slack at each loaded corner into a file and the log
proc report_corner_slack {file corners} {
    set lines [list [format "%-6s %10s %12s %10s %12s" corner "setup ps" "setup TNS" "hold ps" "hold TNS"]]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        lappend lines [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}$figures]
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# Report the clock latency at each loaded corner without derates, so that it
# reads as the registers' own spread, and then read the constraints again
proc report_clock_tree {file corners sdc} {
    unset_timing_derate
    set script {}
    foreach corner $corners { append script "report_clock_latency -scenes $corner\n" }
    write_report $file $script
    read_sdc_strict $sdc
}
