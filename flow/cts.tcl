# Clock trees of sgc_top

source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set start_db $out_dir/place.odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# Take the line macros off the clock nets
# They go back on early branches once the register trees stand, so that their clocks lead their capture
# flops as the read-path budget assumes.
set line_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $line_macro} continue
    set pin [$inst findITerm $line_macro_clock_pin]
    lappend line_macros $inst [$pin getNet]
    $pin disconnect
}

# Build the trees of all three clocks
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Earliest and latest clock arrival at a pin, in ns
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
        error "cts: no clock arrival at $pin"
    }
    list $early $late
}

# Report latency and skew of each clock at the registers
# Skew is the spread of the registers' arrivals, which report_clock_skew overstates on this tree.
foreach corner {slow fast} {
    foreach clock {core_clk ahb_clk fs_clk} {
        set arrivals {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro]} continue
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
            lappend arrivals [lindex [pin_arrival [get_full_name $pin] $corner] 1]
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts [format "cts: %s corner %s latency %.3f to %.3f ns, skew %.3f ns, %d clock pins" \
            $corner $clock $low $high [expr {$high - $low}] [llength $arrivals]]
    }
}

# Find the flops that a macro's read data reaches through at most a few cells
proc capture_flops {inst} {
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match $::line_macro_output_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pending [list [$iterm getNet] 0]
        while {[llength $pending]} {
            lassign $pending net depth
            set pending [lrange $pending 2 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set master [$cell getMaster]
                if {[string match sg13g2_sdf* [$master getName]]} {
                    lappend captures $cell
                } elseif {![$master isBlock] && $depth < $::capture_search_depth} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet] [expr {$depth + 1}]
                        }
                    }
                }
            }
        }
    }
    lsort -unique $captures
}
proc earliest_capture {inst} {
    tcl::mathfunc::min {*}[lmap flop [capture_flops $inst] {lindex [pin_arrival "[$flop getName]/CLK" slow] 0}]
}

# Hang each line macro on an early branch of its own tree
# The branch starts from the tree net nearest to the macro's clock pin whose driver is clocked early enough
# and has room under the fanout limit, and ends in a buffer beside the pin.
set capture_search_depth 4
set index 0
foreach {inst original} $line_macros {
    set name [$inst getName]
    set target [expr {[earliest_capture $inst] - $macro_branch_lead}]
    set pin_box [[$inst findITerm $line_macro_clock_pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    set pending [list $original]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
                set cell [$iterm getInst]
                if {[string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match line_macro_clock_buffer_* [$cell getName]]} {
                    lappend pending [[$cell findITerm X] getNet]
                }
            }
        }
        if {$driver eq "" || $loads >= $cts_cluster_size} continue
        set arrival [lindex [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow] 1]
        if {$arrival > $target} continue
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no tree net is early enough for $name"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_branch_buffer] "line_macro_clock_buffer_$index"]
    set branch [odb::dbNet_create $block "line_macro_clock_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $branch
    [$inst findITerm $line_macro_clock_pin] connect $branch
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s hangs on %s, %.0f um away" $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Check that each line macro's clock arrives no later than its capture flops
# The lead compares the macro's late arrival with the flops' early one, derates included.
set late_macros 0
foreach {inst original} $line_macros {
    set macro_late [lindex [pin_arrival "[$inst getName]/$line_macro_clock_pin" slow] 1]
    set capture_early [earliest_capture $inst]
    set lead [expr {$capture_early - $macro_late}]
    puts [format "cts: %s clock %.3f ns, earliest of %d capture flops %.3f ns, lead %.3f ns" \
        [$inst getName] $macro_late [llength [capture_flops $inst]] $capture_early $lead]
    if {$lead < 0} {
        incr late_macros
    }
}
if {$late_macros} {
    error "cts: $late_macros line macros are clocked after their capture flops"
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "cts: before repair, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair electrical limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "cts: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 > $out_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $out_dir/cts_hold.rpt
report_design_area

# Write the clocked design
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
