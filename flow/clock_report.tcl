# Clock tree figures of the routed layout

source [file join [file dirname [info script]] view_setup.tcl]
set corner $::env(CLOCK_CORNER)
if {![dict exists $corner_libs $corner]} {
    puts "clocks: FAIL no corner $corner in the settings, only [dict keys $corner_libs]"
    exit 1
}
foreach input [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
    if {![file readable $input]} {
        puts "clocks: FAIL cannot read $input"
        exit 1
    }
}

# Read one corner
# Each corner is timed in a session of its own, because with several corners loaded the arrivals of
# one corner take the other's cell delays.
read_view_libraries $corner
puts "clocks: reading $::env(CLOCK_DEF)"
read_def $::env(CLOCK_DEF)
puts "clocks: reading $::env(CLOCK_SPEF)"
read_spef $::env(CLOCK_SPEF)

# Time the built trees
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Early and late rising arrival at a pin, in ns
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clocks: no rising arrival of $clock at [get_full_name $pin]"
    }
    list $early $late
}

# Report insertion delay and skew at the flip-flops and the macros
# Clock gates drive clocks and are no sinks of the tree. An insertion delay is taken midway between
# the early and the late arrival, which undoes the symmetric OCV derate of the constraints.
set report [open $::env(CLOCK_OUT) w]
puts $report [join {corner clock sinks count min_ns max_ns mean_ns skew_ns early_min_ns late_max_ns} "\t"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        if {[get_property $cell ref_name] in [list $line_macro $list_macro]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    foreach sinks {flops macros} {
        set pins [set $sinks]
        if {![llength $pins]} continue
        set mids {}
        set earlies {}
        set lates {}
        foreach pin $pins {
            lassign [rise_arrival $pin $clock] early late
            lappend mids [expr {($early + $late) / 2}]
            lappend earlies $early
            lappend lates $late
        }
        set order [lsort -real -indices $mids]
        set low [lindex $mids [lindex $order 0]]
        set high [lindex $mids [lindex $order end]]
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        set line [list $corner $clock $sinks [llength $pins] \
            [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]] \
            [format %.3f [tcl::mathfunc::min {*}$earlies]] [format %.3f [tcl::mathfunc::max {*}$lates]]]
        puts $report [join $line "\t"]
        puts [format "clocks: %s %-8s %-6s %5d pins, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $corner $clock $sinks [llength $pins] $low $high $mean [expr {$high - $low}]]
        puts "clocks: $corner $clock earliest [get_full_name [lindex $pins [lindex $order 0]]],\
            latest [get_full_name [lindex $pins [lindex $order end]]]"
    }
}
close $report
puts "clocks: $::env(CLOCK_OUT) written"
