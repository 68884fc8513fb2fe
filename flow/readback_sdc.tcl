# Read-back timing of a hand-off SDC

source [file dirname [info script]]/view_setup.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_view_corner $corner $::env(VIEW_NETLIST) $::env(VIEW_SPEF)

# Read the hand-off constraints alone
set ::sgc_corner $corner
read_sdc $::env(VIEW_SDC)

# Time the asynchronous and gating checks too, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the worst and total negative slack of each side
set figures [dict create mode $mode corner $corner]
foreach {side check} {max setup min hold} {
    dict set figures ${check}_wns [format %.6f [worst_slack -$side]]
    dict set figures ${check}_tns [format %.6f [total_negative_slack -$side]]
}
puts [format "readback: %s %s setup WNS %.4f TNS %.4f, hold WNS %.4f TNS %.4f ns" $mode $corner \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
report_checks -path_delay max -digits 4 > [file rootname $::env(VIEW_OUT)]_setup.rpt
report_checks -path_delay min -digits 4 > [file rootname $::env(VIEW_OUT)]_hold.rpt
set channel [open $::env(VIEW_OUT) w]
puts $channel $figures
close $channel
