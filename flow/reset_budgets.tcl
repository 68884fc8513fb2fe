# Reset budgets of the block

source [file dirname [info script]]/view_setup.tcl
set corner slow
set reset_ports {core_rst_n ahb_rst_n fs_rst_n}
set synchronizer_pattern {^u_clkrst\.u_\w+_reset\.stage[12]\$}
proc fail {message} {
    puts "resets: FAIL $message"
    exit 1
}

# Find the bound on each reset port
set channel [open $::env(VIEW_SDC)]
set sdc_text [read $channel]
close $channel
set bounds [dict create]
set bound_lines [regexp -all -inline -line \
    {^\s*set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^\}]*)\}\]\s*$} $sdc_text]
foreach {line bound names} $bound_lines {
    foreach name $names {
        dict set bounds $name $bound
    }
}
foreach port $reset_ports {
    if {![dict exists $bounds $port]} {
        fail "$::env(VIEW_SDC) sets no set_max_delay -ignore_clock_latency from $port"
    }
    puts "resets: $port is bound to [dict get $bounds $port] ns"
}

# Time the slow corner with the recovery checks
read_view_corner $corner $::env(VIEW_NETLIST) $::env(VIEW_SPEF)
set ::sgc_corner $corner
read_sdc $::env(VIEW_SDC)
set sta_recovery_removal_checks_enabled 1

# Take the worst path from each port
# Only the synchronizer flops may see a reset port. The path into each synchronizer's bypass stops at
# the multiplexer, because test_mode is held low, and has no check there, so it is left out. Any other
# end fails, since the chip's budget would then cover more than the synchronizer.
set rows {}
foreach port $reset_ports {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set count 0
    foreach end $ends {
        set pin [$end pin]
        if {[$end target_clk] eq "NULL"} {
            puts "resets: $port stops at [get_full_name $pin] without a check"
            continue
        }
        if {![regexp $synchronizer_pattern [get_full_name [$pin instance]]] || ![$end is_path_delay]} {
            fail "$port reaches [get_full_name $pin], which is no synchronizer flop under the reset bound"
        }
        incr count
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        fail "$port reaches no synchronizer"
    }
    puts "resets: $port reaches $count synchronizer pins, the worst [get_full_name [$worst pin]]"

    # Read the figures in ns
    set bound [dict get $bounds $port]
    set delay [sta::time_sta_ui [$worst data_arrival_time]]
    set recovery [sta::time_sta_ui [$worst margin]]
    set left [sta::time_sta_ui [$worst slack]]
    foreach figure {delay recovery left} {
        if {![string is double -strict [set $figure]] || abs([set $figure]) > 1e3} {
            fail "no $figure can be read for $port"
        }
    }

    # Hold the slack to the bound less the delay and recovery
    # An uncertainty or a derate on the check would take more of the bound than the table shows.
    set apart [expr {$bound - $delay - $recovery - $left}]
    if {abs($apart) > 0.0005} {
        fail [format "%s leaves %.4f ns, not its bound less delay and recovery (%.4f ns apart)" $port $left $apart]
    }
    lappend rows [list $port [get_full_name [$worst pin]] $delay $recovery $bound $left]
}

# Write the table
# The delay counts from the board's driving cell of the constraints to the synchronizer's reset pin.
set lines [list "Reset ports of sgc_top at the slow corner, from [file tail $::env(VIEW_SDC)] and [file tail $::env(VIEW_SPEF)]" \
    [format "%-11s %-52s %10s %13s %10s %9s" port synchronizer "delay (ns)" "recovery (ns)" "bound (ns)" "left (ns)"]]
foreach row $rows {
    lassign $row port pin delay recovery bound left
    lappend lines [format "%-11s %-52s %10.3f %13.3f %10.3f %9.3f" $port $pin $delay $recovery $bound $left]
}
set channel [open $::env(VIEW_OUT) w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
    puts "resets: $line"
}
