# Hand-off constraints of one mode

lassign $argv source_sdc target_sdc driver
set arrivals [dict create]
foreach {corner file} [lrange $argv 3 end] {
    set channel [open $file]
    dict set arrivals $corner [read $channel]
    close $channel
}
set corners [dict keys $arrivals]
set mode [file rootname [file tail $source_sdc]]
set channel [open $source_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Turn a budget into delays from the clock port
# Sign-off counts a budget from the register nearest the clock's mean arrival: every -max delay from
# that register's late clock and every -min delay from its early one, for inputs and outputs alike.
proc port_delays {command clock flags value corner} {
    set times [dict get $::arrivals $corner $clock]
    set sides [lmap side {max min} {if {"-$side" in $flags} {set side} else continue}]
    if {![llength $sides]} {
        set sides {max min}
    }
    set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
    set lines {}
    foreach side $sides {
        set arrival [dict get $times [expr {$side eq "max" ? "late" : "early"}]]
        if {$command eq "set_input_delay"} {
            set delay [expr {$value + $arrival}]
        } else {
            set delay [expr {$value - $arrival}]
        }
        lappend lines [string trim "$command -clock $clock -$side [format %.3f $delay] $flags"]
    }
    return $lines
}

# Write the port delays of one interface, a branch for each corner
proc flush_delays {} {
    global delays corners text
    if {![llength $delays]} {
        return
    }
    set clocks [lsort -unique [lmap delay $delays {lindex $delay 1}]]
    lappend text "switch \$::sgc_corner \{"
    foreach corner $corners {
        lappend text "    $corner \{"
        foreach clock $clocks {
            set times [dict get $::arrivals $corner $clock]
            lappend text "        # $clock reaches [dict get $times pin], its register nearest the mean,"
            lappend text [format "        # %.3f ns early and %.3f ns late" [dict get $times early] [dict get $times late]]
        }
        foreach delay $delays {
            lassign $delay command clock flags value objects
            foreach line [port_delays $command $clock $flags $value $corner] {
                lappend text "        $line $objects"
            }
        }
        lappend text "    \}"
    }
    lappend text "\}"
    set delays {}
}

# Header
set text [list \
    "# Ouarzazate-SGC [expr {$driver eq "drop" ? "timing-model" : "hand-off"}] constraints, $mode mode" \
    "# Written by make views from $source_sdc and the clock arrivals of the routed layout." \
    "" \
    "# Corner" \
    "# Port budgets count from the clock arrival at the port registers, which differs by corner. Set" \
    "# sgc_corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end] before reading this file." \
    "if \{!\[info exists ::sgc_corner\] || \$::sgc_corner ni \{$corners\}\} \{" \
    "    error \"set sgc_corner to one of $corners before reading the $mode constraints\"" \
    "\}"]

# Copy the mode's constraints with the helpers evaluated
set references [dict create]
set delays {}
set last_uncertainty -1
set last_derate -1
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        dict set references $name $clock
        continue
    }
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+((?:-\w+\s+)*)(-?[0-9.]+)\s+(.+)$} $line -> command name flags value objects]} {
        if {![dict exists $references $name]} {
            error "$source_sdc: $name is no clock reference: $line"
        }
        lappend delays [list $command [dict get $references $name] [string trim $flags] $value [string trim $objects]]
        continue
    }
    flush_delays
    if {[regexp {^\s*set_driving_cell\s} $line] && $driver eq "drop"} {
        lappend text "# The chip drives these ports with its own cells. A timing model written with a driving cell"
        lappend text "# would count the cell's delay into every arc, clock ports included, so none is set here."
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
        error "$source_sdc: no plain form for: $line"
    }
    lappend text $line
    if {[regexp {^\s*set_clock_uncertainty\s} $line]} {
        set last_uncertainty [llength $text]
    }
    if {[regexp {^\s*set_timing_derate\s} $line]} {
        set last_derate [llength $text]
    }
}
flush_delays

# Name the analysis that the derates need, then propagate the clocks
# Sign-off sets both in its own session, so a reader of this file alone needs them here.
if {$last_uncertainty < 0 || $last_derate < $last_uncertainty} {
    error "$source_sdc sets no clock uncertainty, or no derate after it"
}
set text [linsert $text $last_derate "set_operating_conditions -analysis_type on_chip_variation"]
set text [linsert $text $last_uncertainty "" "# Propagate the clocks through the built trees" "set_propagated_clock \[all_clocks\]"]

set channel [open $target_sdc w]
puts $channel [regsub -all {\n{3,}} [join $text \n] "\n\n"]
close $channel
puts "handoff_sdc: $target_sdc written from $source_sdc for the corners $corners"
