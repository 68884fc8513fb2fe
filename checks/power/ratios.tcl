# Idle and hold power against full load

if {[llength $argv] != 6} {
    puts "ratios: FAIL usage: ratios.tcl FULL IDLE HOLD IDLE_LIMIT_PCT HOLD_LIMIT_PCT OUTPUT"
    exit 1
}
lassign $argv full_file idle_file hold_file idle_limit hold_limit output

source [file join [file dirname [info script]] results.tcl]

# Read the three runs
if {[catch {
    set results [dict create]
    foreach {mode path} [list full $full_file idle $idle_file hold $hold_file] {
        dict set results $mode [read_result $path]
    }
    foreach key {netlist spef} {
        set values [lsort -unique [lmap mode {full idle hold} { dict get $results $mode $key }]]
        if {[llength $values] != 1} {
            error "the runs were measured on different files: $values"
        }
    }
    if {[dict get $results full standard_mw] <= 0.0} {
        error "full-load power is [dict get $results full standard_mw] mW"
    }
} message]} {
    puts "ratios: FAIL $message"
    exit 1
}

# Print each run
puts "ratios: netlist [dict get $results full netlist], parasitics [dict get $results full spef]"
puts [format "ratios: %-5s %-9s %-22s %10s %10s %8s %14s" mode run "window (us)" "cells (mW)" "relay (mW)" "relay" "no relay (mW)"]
dict for {mode result} $results {
    lassign [dict get $result window_ps] from stop
    set standard [dict get $result standard_mw]
    set relay [dict get $result relay_mw]
    dict set results $mode core_mw [expr {$standard - $relay}]
    puts [format "ratios: %-5s %-9s %9.3f to %9.3f %10.3f %10.3f %7.1f%% %14.3f" $mode [dict get $result run] \
        [expr {$from * 1e-6}] [expr {$stop * 1e-6}] $standard $relay \
        [expr {$standard > 0 ? 100.0 * $relay / $standard : 0.0}] [expr {$standard - $relay}]]
}

# Judge the ratios
# The limits apply to every standard cell, relay included. The ratios without the relay are shown because
# the relay carries the same frame-store traffic in every run.
set failed 0
set handle [open $output w]
foreach {mode limit} [list idle $idle_limit hold $hold_limit] {
    set ratio [expr {100.0 * [dict get $results $mode standard_mw] / [dict get $results full standard_mw]}]
    set core_ratio [expr {100.0 * [dict get $results $mode core_mw] / [dict get $results full core_mw]}]
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "ratios: %s %s/full %.1f%% (at most %s%%), without the relay %.1f%%" $verdict $mode $ratio $limit $core_ratio]
    puts $handle [format "%s_ratio_pct %.2f" $mode $ratio]
    puts $handle [format "%s_ratio_without_relay_pct %.2f" $mode $core_ratio]
}
dict for {mode result} $results {
    puts $handle [format "%s_mw %.3f" $mode [dict get $result standard_mw]]
    puts $handle [format "%s_relay_mw %.3f" $mode [dict get $result relay_mw]]
}
close $handle

if {$failed} {
    puts "ratios: FAIL"
    exit 1
}
puts "ratios: PASS"
