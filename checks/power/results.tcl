# Power run results

# Read one run's results, with the keys that the ratios need
proc read_result {path} {
    set handle [open $path]
    set result [dict create]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+) (.*)$} $line -> key value]} {
            close $handle
            error "$path: unparsed line '$line'"
        }
        dict set result $key $value
    }
    close $handle
    foreach key {run netlist spef window_ps standard_mw relay_mw} {
        if {![dict exists $result $key]} {
            error "$path holds no $key"
        }
    }
    foreach key {standard_mw relay_mw} {
        if {![string is double -strict [dict get $result $key]] || [dict get $result $key] < 0} {
            error "$path: $key is '[dict get $result $key]'"
        }
    }
    return $result
}
