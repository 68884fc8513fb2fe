# Read-back slack against sign-off

package require json
lassign $argv report_file def_file tolerance_pct table_file
set readbacks [lrange $argv 4 end]
if {![llength $readbacks]} {
    puts "readback: FAIL no read-back figures to compare"
    exit 1
}

# Read sign-off's figures
if {![file readable $report_file]} {
    puts "readback: FAIL no sign-off report $report_file"
    exit 1
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]

# Hold the comparison to the layout that sign-off judged
set def_sum [lindex [exec sha256sum $def_file] 0]
if {$def_sum ni [dict values [dict get $report inputs]]} {
    puts "readback: FAIL $report_file judged another layout than $def_file"
    exit 1
}
set timing_dir [file join [file dirname $report_file] timing]

# Sum sign-off's negative slack of one side from its timing facts
proc signoff_tns {facts side} {
    set channel [open $facts]
    set total 0.0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side && [lindex $fields 4] < 0} {
            set total [expr {$total + [lindex $fields 4]}]
        }
    }
    close $channel
    return $total
}

# Compare each mode and corner
set failures 0
set rows {}
foreach file $readbacks {
    set channel [open $file]
    set readback [read $channel]
    close $channel
    set mode [dict get $readback mode]
    set corner [dict get $readback corner]
    set keys [dict keys $figures "setup_slack_${mode}_${corner}_*_ns"]
    if {[llength $keys] != 1} {
        puts "readback: FAIL sign-off has no single setup figure for $mode at the $corner corner"
        incr failures
        continue
    }
    regexp "^setup_slack_${mode}_(.+)_ns\$" [lindex $keys 0] -> corner_name
    set facts [file join $timing_dir $mode $corner_name sta.tsv]
    if {![file readable $facts]} {
        puts "readback: FAIL no sign-off timing facts $facts"
        incr failures
        continue
    }
    set reference [dict create \
        setup_wns [dict get $figures setup_slack_${mode}_${corner_name}_ns] \
        setup_tns [signoff_tns $facts max] \
        hold_wns [dict get $figures hold_slack_${mode}_${corner_name}_ns] \
        hold_tns [signoff_tns $facts min]]
    set row [list $mode $corner]
    foreach figure {setup_wns setup_tns hold_wns hold_tns} {
        set expected [dict get $reference $figure]
        set found [dict get $readback $figure]
        set apart [expr {abs($found - $expected)}]
        set passed [expr {$apart <= $tolerance_pct / 100.0 * abs($expected)}]
        lappend row [format "%.4f" $expected] [format "%.4f" $found]
        if {!$passed} {
            puts [format "readback: FAIL %s %s %s is %.4f ns, sign-off's %.4f ns" $mode $corner $figure $found $expected]
            incr failures
        }
    }
    lappend rows $row
}

# Write the table
set lines [list [format "%-8s %-5s %22s %22s %22s %22s" mode corner "setup WNS sign-off/SDC" "setup TNS sign-off/SDC" \
    "hold WNS sign-off/SDC" "hold TNS sign-off/SDC"]]
foreach row $rows {
    lassign $row mode corner a b c d e f g h
    lappend lines [format "%-8s %-5s %10s %11s %10s %11s %10s %11s %10s %11s" $mode $corner $a $b $c $d $e $f $g $h]
}
puts [join $lines \n]
if {$failures > 0 || [llength $rows] != [llength $readbacks]} {
    puts "readback: FAIL $failures figures lie outside $tolerance_pct% of sign-off's"
    exit 1
}
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts "readback: every mode and corner within $tolerance_pct% of sign-off's WNS and TNS"
