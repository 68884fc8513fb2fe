# Clock arrivals behind the port budgets

source [file dirname [info script]]/view_setup.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_view_corner $corner $::env(VIEW_NETLIST) $::env(VIEW_SPEF)

# Read the mode's constraints as sign-off reads them
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Measure each clock at its registers
# The hand-off constraints count each budget from the early or late arrival of the register nearest
# the clock's mean, as sign-off does. The mean itself is written beside them.
set arrivals [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    set vertex [lindex [$pin vertices] 0]
    set times [dict create mean [format %.6f [mean_clock_arrival $name]] pin [get_full_name $pin]]
    foreach {side label} {min early max late} {
        dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $key 0] eq $name} {
                dict set times $label [format %.6f [expr {$seconds * 1e9}]]
            }
        }
    }
    dict set arrivals $name $times
    puts [format "arrivals: %s %s %s mean %.3f ns, register %s early %.3f late %.3f" $mode $corner $name \
        [dict get $times mean] [dict get $times pin] [dict get $times early] [dict get $times late]]
}
set channel [open $::env(VIEW_OUT) w]
puts $channel $arrivals
close $channel
