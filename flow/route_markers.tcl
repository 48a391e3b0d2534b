# Nets named in a detailed router's marker report
# route_marker_nets REPORT MARKERS gives the signal nets that the markers of
# REPORT name, and fails where the report does not list MARKERS markers, where
# a line that starts a marker or names its sources does not parse, or where
# no marker names a net. Run as a script (tclsh flow/route_markers.tcl REPORT
# MARKERS), it prints the nets.

proc route_marker_nets {report markers} {
    if {![file readable $report]} { error "route markers: no report $report" }
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set nets [dict create]
    set entries 0
    foreach line $lines {
        if {[string match "violation type:*" $line]} {
            if {![regexp {^violation type: \S+} $line]} { error "route markers: unparsed line '$line'" }
            incr entries
        } elseif {[string match "*srcs:*" $line]} {
            if {![regexp {^\s*srcs:((\s+(net|inst|obstruction):\S*)+)\s*$} $line -> sources]} {
                error "route markers: unparsed line '$line'"
            }
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
            }
        }
    }
    if {$entries != $markers} { error "route markers: $report lists $entries markers, the router counted $markers" }
    if {$markers && ![dict size $nets]} { error "route markers: $markers markers name no net" }
    return [dict keys $nets]
}

if {[info exists argv0] && [file tail $argv0] eq "route_markers.tcl"} {
    if {[llength $argv] != 2} { puts stderr "usage: route_markers.tcl REPORT MARKERS"; exit 2 }
    if {[catch {route_marker_nets {*}$argv} nets]} { puts stderr $nets; exit 1 }
    puts "route markers: [llength $nets] nets: $nets"
}
