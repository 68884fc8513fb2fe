# Hand-off views of sgc_top

source [file dirname [info script]]/view_setup.tcl
set view $::env(VIEW)

# Put the make target's line in place of the writer's first line
proc title_view {file title} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {^(#|/\*)[^\n]*generated-by[^\n]*\n} $text first]} {
        set text [string range $text [string length $first] end]
    }
    set channel [open $file w]
    puts -nonewline $channel "$title\n$text"
    close $channel
}

# Abstract of the routed block
# Every layer in use is blocked over the die, so the chip routes over the block only on TopMetal2.
if {$view eq "lef"} {
    read_db $::env(VIEW_DB)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    title_view $::env(VIEW_OUT) "# Abstract of sgc_top, written by make views from the routed layout"
    exit
}

# Read one corner
# Each corner is written in a session of its own, with only that corner's Liberty and parasitics. With
# several corners loaded, every model would take the slow corner's clock-to-output delays.
read_view_corner $view $::env(VIEW_NETLIST) $::env(VIEW_SPEF)

# Time the ports against the built tree, with the asynchronous and gating checks that sign-off times
# The constraints have no set_driving_cell, since the model would count the board's driver into every
# input arc.
set ::sgc_corner $view
read_sdc $::env(VIEW_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Time the cells as flat timing does, through the layout tool's own option where its hook file gives one
if {[info exists ::env(MODEL_HOOKS)] && $::env(MODEL_HOOKS) ne ""} {
    source $::env(MODEL_HOOKS)
    model_timer_hook
}
puts [format "views: %s corner setup WNS %.3f ns, hold WNS %.3f ns" $view [worst_slack -max] [worst_slack -min]]

# Write the timing model
write_timing_model -library_name sgc_top_$view -cell_name sgc_top $::env(VIEW_OUT)
title_view $::env(VIEW_OUT) "/* Timing model of sgc_top at the $view corner, written by make views from the routed netlist */"
