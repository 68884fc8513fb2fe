# SRAM enables in idle and hold

source [file join [file dirname [info script]] vcd.tcl]

# Macros that must stay disabled from the end of the reset to the end of the run, with their count
set rules {
    idle {{*} 15}
    hold {{{u_match.u_strip\[*\].*} u_est.u_mlist.*} 3}
}

if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
    puts "enables: FAIL usage: enables.tcl RULE RUN MARKERS_VCD ..."
    exit 1
}

set failed 0
foreach {rule run markers} $argv {
    if {![dict exists $rules $rule]} {
        puts "enables: FAIL no rule '$rule'"
        incr failed
        continue
    }
    lassign [dict get $rules $rule] patterns expected

    if {[catch {
        lassign [read_vcd_changes $markers] timescale changes run_end
        set reset [reset_end $changes {sgc_tb.core_rst_n sgc_tb.ahb_rst_n sgc_tb.fs_rst_n}]

        # Pick the macros of this rule
        set pins {}
        foreach name [dict keys $changes] {
            if {![regexp {^sgc_tb\.dut\.(.*)\.A_MEN$} $name -> macro]} continue
            foreach pattern $patterns {
                if {[string match $pattern $macro]} {
                    lappend pins $name
                    break
                }
            }
        }
        if {[llength $pins] != $expected} {
            error "[llength $pins] macro enables in the dump match '$patterns', $expected expected"
        }

        # Find every value other than 0 after the reset
        # A value that is unknown at or after the reset's end counts as enabled.
        set enabled {}
        foreach pin $pins {
            lassign [value_since $changes $pin $reset] value after
            set first ""
            if {$value ne "0"} {
                set first [list $reset $value]
            }
            foreach change $after {
                lassign $change time next
                if {$first eq "" && $next ne "0"} {
                    set first [list $time $next]
                }
            }
            if {$first ne ""} {
                lappend enabled [list [regsub {^sgc_tb\.dut\.(.*)\.A_MEN$} $pin {\1}] {*}$first]
            }
        }
    } message]} {
        puts "enables: FAIL $run ($rule): $message"
        incr failed
        continue
    }

    # Report the run
    set window [format "%.3f us to %.3f us" [expr {$reset * 1e-6}] [expr {$run_end * 1e-6}]]
    if {[llength $enabled]} {
        incr failed
        puts "enables: FAIL $run ($rule): [llength $enabled] of [llength $pins] macros enabled from $window"
        foreach item $enabled {
            lassign $item macro time value
            puts [format "enables:     %s A_MEN = %s at %.3f us" $macro $value [expr {$time * 1e-6}]]
        }
    } else {
        puts "enables: PASS $run ($rule): [llength $pins] macros never enabled from $window"
    }
}

if {$failed} {
    puts "enables: FAIL"
    exit 1
}
puts "enables: PASS"
