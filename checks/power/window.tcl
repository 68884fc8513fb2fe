# Steady window of a power run

source [file join [file dirname [info script]] vcd.tcl]

if {[llength $argv] != 3} {
    puts "window: FAIL usage: window.tcl RUN MARKERS_VCD WINDOW_FILE"
    exit 1
}
lassign $argv run markers output

# Frame runs are measured over whole frames from frame 1 on, once the output video and the estimator run
# every frame. The idle run is measured from the end of its reset to the last picosecond before its
# test-mode phase.
set rules {workload frames hold frames idle registers}
if {![dict exists $rules $run]} {
    puts "window: FAIL no window rule for run '$run'"
    exit 1
}

if {[catch {
    lassign [read_vcd_changes $markers] timescale changes run_end
    if {$timescale ne "1ps"} {
        error "$markers has timescale '$timescale', not 1ps"
    }
    set starts {}
    foreach change [dict get $changes sgc_tb.vid_in_sof] {
        lassign $change time value
        if {$value eq "1"} {
            lappend starts $time
        }
    }
    set reset [reset_end $changes {sgc_tb.core_rst_n sgc_tb.ahb_rst_n sgc_tb.fs_rst_n}]

    switch [dict get $rules $run] {
        frames {
            if {[llength $starts] < 2} {
                error "$run: [llength $starts] frame starts, at least 2 are needed"
            }
            set period [expr {[lindex $starts 1] - [lindex $starts 0]}]
            for {set frame 2} {$frame < [llength $starts]} {incr frame} {
                set step [expr {[lindex $starts $frame] - [lindex $starts $frame-1]}]
                if {abs($step - $period) > 2} {
                    error "$run: frame $frame starts $step ps after the one before, frame 1 $period ps"
                }
            }
            set from [lindex $starts 1]
            set stop [expr {$from + ([llength $starts] - 1) * $period}]
            set what "frames 1 to [expr {[llength $starts] - 1}] of $period ps each"
        }
        registers {
            if {[llength $starts]} {
                error "$run: [llength $starts] frame starts in a run without video"
            }
            set from $reset
            set stop -1
            foreach change [dict get $changes sgc_tb.test_mode] {
                lassign $change time value
                if {$time > $from && $value eq "1"} {
                    set stop [expr {$time - 1}]
                    break
                }
            }
            if {$stop < 0} {
                error "$run: test mode never starts after the reset"
            }
            set what "the end of the reset to the start of test mode"
        }
    }
    if {$stop > $run_end} {
        error "$run: the window ends at $stop ps, after the run's end at $run_end ps"
    }
} message]} {
    puts "window: FAIL $message"
    exit 1
}

# Write the window
set handle [open $output w]
puts $handle "$from $stop"
close $handle
puts [format "window: %s from %.3f us to %.3f us (%.3f us), %s; reset ends at %.3f us, run ends at %.3f us" \
    $run [expr {$from * 1e-6}] [expr {$stop * 1e-6}] [expr {($stop - $from) * 1e-6}] $what \
    [expr {$reset * 1e-6}] [expr {$run_end * 1e-6}]]
