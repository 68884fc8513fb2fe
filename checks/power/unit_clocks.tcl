# Matcher clock in idle and hold

source [file join [file dirname [info script]] vcd.tcl]

# Unit clocks that must stand still over each run's steady window
# The matcher has no band to search in either run. The estimator's clock is left out, since it runs in
# hold for the frame counter, software sets and register reads.
set rules {
    idle {u_clkrst.u_match_gate.u_cell}
    hold {u_clkrst.u_match_gate.u_cell}
}

if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
    puts "unit-clocks: FAIL usage: unit_clocks.tcl RUN MARKERS_VCD WINDOW_FILE ..."
    exit 1
}

set failed 0
foreach {run markers window} $argv {
    if {![dict exists $rules $run]} {
        puts "unit-clocks: FAIL no rule for run '$run'"
        incr failed
        continue
    }
    if {[catch {
        set handle [open $window]
        lassign [split [string trim [read $handle]]] from stop
        close $handle
        if {![string is integer -strict $from] || ![string is integer -strict $stop] || $stop <= $from} {
            error "$window holds no window"
        }
        lassign [read_vcd_changes $markers] timescale changes run_end
        if {$timescale ne "1ps"} {
            error "$markers has timescale '$timescale', not 1ps"
        }

        # Count the rising edges inside the window
        # A value other than 0 or 1 in the window counts as an edge.
        set counts {}
        foreach gate [dict get $rules $run] {
            lassign [value_since $changes sgc_tb.dut.$gate.GCLK [expr {$from - 1}] $stop] value after
            set edges 0
            foreach change $after {
                lassign $change time next
                if {$next ni {0 1} || ($next eq "1" && $value ne "1")} {
                    incr edges
                }
                set value $next
            }
            if {$value ni {0 1}} {
                incr edges
            }
            lappend counts $gate $edges
        }
    } message]} {
        puts "unit-clocks: FAIL $run: $message"
        incr failed
        continue
    }

    # Report the run
    set span [format "%.3f us to %.3f us" [expr {$from * 1e-6}] [expr {$stop * 1e-6}]]
    foreach {gate edges} $counts {
        if {$edges} {
            incr failed
            puts "unit-clocks: FAIL $run: $gate gives $edges clock edges from $span"
        } else {
            puts "unit-clocks: PASS $run: $gate stands still from $span"
        }
    }
}

if {$failed} {
    puts "unit-clocks: FAIL"
    exit 1
}
puts "unit-clocks: PASS"
