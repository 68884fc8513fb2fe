# Value change dump reader

# Return a dict from each signal's full name to its list of {time value} changes. Time stays in the file's
# ticks, which the caller checks against the timescale that this also returns.
proc read_vcd_changes {path} {
    set handle [open $path]
    set scopes {}
    set names [dict create]
    set changes [dict create]
    set timescale ""
    set time -1
    set header 1
    set text ""
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} continue

        # Declarations
        if {$header} {
            append text " " $line
            if {![string match {*$end*} $line]} continue
            set words [regexp -all -inline {\S+} $text]
            set text ""
            switch -- [lindex $words 0] {
                {$timescale} { set timescale [join [lrange $words 1 end-1] ""] }
                {$scope} { lappend scopes [lindex $words 2] }
                {$upscope} { set scopes [lrange $scopes 0 end-1] }
                {$var} {
                    set name [join [concat $scopes [list [lindex $words 4]]] .]
                    dict lappend names [lindex $words 3] $name
                    dict set changes $name {}
                }
                {$enddefinitions} { set header 0 }
            }
            continue
        }

        # Changes
        switch -regexp -- $line {
            {^#[0-9]+$} { set time [string range $line 1 end] }
            {^\$} continue
            {^[01xXzZ]} {
                set code [string range $line 1 end]
                set value [string tolower [string index $line 0]]
            }
            {^[bB]} {
                lassign [split [string range $line 1 end]] value code
                set value [string tolower $value]
            }
            default {
                close $handle
                error "$path: unreadable line '$line'"
            }
        }
        if {[string index $line 0] eq "#"} continue
        if {$time < 0 || ![dict exists $names $code]} {
            close $handle
            error "$path: change before any time or of an undeclared signal: '$line'"
        }
        foreach name [dict get $names $code] {
            dict lappend changes $name [list $time $value]
        }
    }
    close $handle
    if {$header} {
        error "$path: no end of definitions"
    }
    return [list $timescale $changes $time]
}

# Return the time at which every reset named has been asserted and released again
proc reset_end {changes resets} {
    set end -1
    foreach reset $resets {
        if {![dict exists $changes $reset]} {
            error "the dump holds no $reset"
        }
        set asserted 0
        set released -1
        foreach change [dict get $changes $reset] {
            lassign $change time value
            if {$value eq "0"} {
                set asserted 1
            } elseif {$value eq "1" && $asserted} {
                set released $time
                break
            }
        }
        if {$released < 0} {
            error "$reset is never asserted and released"
        }
        set end [expr {max($end, $released)}]
    }
    return $end
}

# Value of a signal at a time, and its changes after that time and before a stop time
proc value_since {changes name from {stop Inf}} {
    if {![dict exists $changes $name]} {
        error "the dump holds no $name"
    }
    set value x
    set after {}
    foreach change [dict get $changes $name] {
        lassign $change time next
        if {$time >= $stop} break
        if {$time <= $from} {
            set value $next
        } else {
            lappend after $change
        }
    }
    list $value $after
}
