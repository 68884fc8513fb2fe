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

# Start the flops of each line macro's tree behind a delay
# A macro branch taken ahead of the delay leads the capture flops by that much more. Without it, the line
# store's gate can stand amid its flops, where no net of its tree is early enough for the macros.
set delayed {}
foreach {inst net} $line_macros {
    if {$net in $delayed} continue
    lappend delayed $net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_box [[$iterm getInst] getBBox]
        }
    }
    set input $net
    set stage 0
    foreach cell $macro_tree_delay {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "line_macro_tree_delay_[llength $delayed]_$stage"]
        set output [odb::dbNet_create $block "line_macro_tree_delay_net_[llength $delayed]_$stage"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation [$driver_box xMin] [$driver_box yMin]
        $buffer setPlacementStatus PLACED
        set input $output
        incr stage
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    puts "cts: [$net getName] reaches its [llength $loads] flops behind [llength $macro_tree_delay] delay buffers"
}

# Build the trees of all three clocks
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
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
# and has room under the fanout limit, allowing for the branch's own wire. Where no net is that early, as on
# a short tree whose gate stands far from the macro, the earliest net serves. Only buffers drive a branch,
# since a clock gate is a small cell and heads on its output delay the whole gated tree. Each branch is
# timed with the ones before it in place, and a macro that still comes out late is hung again from an
# earlier net.
set capture_search_depth 4
proc hang_macro {inst original index lead {fallback 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [$inst getName]
    set target [expr {[earliest_capture $inst] - $lead}]
    set pin_box [[$inst findITerm $::line_macro_clock_pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    set earliest ""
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
                if {[string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match line_macro_clock_* [$cell getName]]} {
                    lappend pending [[$cell findITerm X] getNet]
                }
            }
        }
        if {$driver eq "" || $loads >= $::cts_cluster_size} continue
        if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        set arrival [lindex [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow] 1]
        set estimate [expr {$arrival + $distance * $::macro_branch_delay / $dbu}]
        if {$earliest eq "" || $estimate < $earliest_estimate} {
            set earliest [list $net $distance $box]
            set earliest_estimate $estimate
        }
        if {$estimate > $target} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set driver_box $box
        }
    }
    if {$best eq "" && !$fallback} {
        return ""
    }
    if {$best eq ""} {
        lassign $earliest best best_distance driver_box
        puts [format "cts: no tree net is early enough for %s, the earliest one is %.3f ns late" $name \
            [expr {$earliest_estimate - $target}]]
    }

    # Drive the branch from a buffer beside the tree net's driver, so that the tree net itself stays short,
    # and end it in a second buffer beside the macro's pin.
    set master [[ord::get_db] findMaster $::macro_branch_buffer]
    set head [odb::dbInst_create $block $master "line_macro_clock_head_$index"]
    set buffer [odb::dbInst_create $block $master "line_macro_clock_buffer_$index"]
    set trunk [odb::dbNet_create $block "line_macro_clock_trunk_$index"]
    set branch [odb::dbNet_create $block "line_macro_clock_$index"]
    $trunk setSigType CLOCK
    $branch setSigType CLOCK
    [$head findITerm A] connect $best
    [$head findITerm X] connect $trunk
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $branch
    [$inst findITerm $::line_macro_clock_pin] connect $branch
    $head setLocation [$driver_box xMin] [$driver_box yMin]
    $head setPlacementStatus PLACED
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s hangs on %s, %.0f um away, lead %.2f ns" $name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $lead]
    estimate_parasitics -placement
    return $buffer
}

# Clock nets from a net up to its port, through buffers and clock gates
proc clock_ancestors {net} {
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $nets
}

# Lead of a macro's clock over its earliest capture flop
# The macro's late arrival is compared with each flop's early one, and the spread of the two arrivals at
# the point where the flop's clock leaves the macro's is given back, as sign-off's common path
# pessimism removal gives it back. Without that, the derate on the shared trunk counts against the lead.
proc macro_lead {inst} {
    set macro_late [lindex [pin_arrival "[$inst getName]/$::line_macro_clock_pin" slow] 1]
    set macro_nets [clock_ancestors [[$inst findITerm $::line_macro_clock_pin] getNet]]
    set lead ""
    foreach flop [capture_flops $inst] {
        set flop_early [lindex [pin_arrival "[$flop getName]/CLK" slow] 0]
        set credit 0.0
        foreach net [clock_ancestors [[$flop findITerm CLK] getNet]] {
            if {$net ni $macro_nets} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" slow] early late
                    set credit [expr {$late - $early}]
                }
            }
            break
        }
        set flop_lead [expr {$flop_early + $credit - $macro_late}]
        if {$lead eq "" || $flop_lead < $lead} {
            set lead $flop_lead
        }
    }
    return $lead
}

# Hang the macros farthest from their gate first
# The early nets have room for only a few branches, and a far macro needs one most, since its branch wire
# is the longest.
proc gate_distance {inst net} {
    set pin_box [[$inst findITerm $::line_macro_clock_pin] getBBox]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
        }
    }
    expr {abs([$box xMin] - ([$pin_box xMin] + [$pin_box xMax]) / 2) +
          abs([$box yMin] - ([$pin_box yMin] + [$pin_box yMax]) / 2)}
}
set hang_order [lsort -integer -decreasing -index 0 \
    [lmap {inst original} $line_macros {list [gate_distance $inst $original] $inst $original}]]

set branches {}
set index 0
foreach entry $hang_order {
    lassign $entry distance inst original
    set buffer [hang_macro $inst $original $index $macro_branch_lead 1]
    dict set branches $index [list $inst $original $buffer $macro_branch_lead]
    incr index
}
proc unhang_macro {inst buffer index} {
    set block [ord::get_db_block]
    set head [$block findInst "line_macro_clock_head_$index"]
    set branch [[$buffer findITerm X] getNet]
    set trunk [[$buffer findITerm A] getNet]
    [$inst findITerm $::line_macro_clock_pin] disconnect
    odb::dbInst_destroy $buffer
    odb::dbInst_destroy $head
    odb::dbNet_destroy $branch
    odb::dbNet_destroy $trunk
}
for {set round 1} {$round <= $macro_branch_rounds} {incr round} {
    set late 0
    dict for {index entry} $branches {
        lassign $entry inst original buffer lead
        if {[macro_lead $inst] >= 0} continue
        incr late
        unhang_macro $inst $buffer $index
        set earlier [expr {$lead + $macro_branch_step}]
        set buffer [hang_macro $inst $original $index $earlier]
        if {$buffer eq ""} {
            set buffer [hang_macro $inst $original $index $lead 1]
        } else {
            set lead $earlier
        }
        dict set branches $index [list $inst $original $buffer $lead]
    }
    if {!$late} break
}
detailed_placement
estimate_parasitics -placement

# Check that each line macro's clock arrives no later than its capture flops
set late_macros 0
foreach {inst original} $line_macros {
    set lead [macro_lead $inst]
    puts [format "cts: %s clock lead %.3f ns over the earliest of %d capture flops" \
        [$inst getName] $lead [llength [capture_flops $inst]]]
    if {$lead < 0} {
        incr late_macros
    }
}
if {$late_macros} {
    error "cts: $late_macros line macros are clocked after their capture flops"
}

# Move late or early flops off the chain ends
# The first and last flop of each chain are port registers, since scan_in and scan_out are timed in every
# mode, and their clock must arrive near the mean of their tree. Where an end flop is off by more than
# the bound, the nearest flop of the same chain that is within it takes its place at the end, and the
# off flop moves next to it inside the chain.
proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        lassign [pin_arrival [get_full_name $pin] slow] early late
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    expr {$total / $count}
}
proc flop_offset {inst mean} {
    lassign [pin_arrival "[$inst getName]/CLK" slow] early late
    expr {($early + $late) / 2 - $mean}
}
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master] && ![string match scan_out_buffer_* [[$iterm getInst] getName]]} {
            set found [scan_load [[[$iterm getInst] findITerm X] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
proc walk_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {[set pin [scan_load $net]] ne ""} {
        set inst [$pin getInst]
        lappend chain $inst
        set net [[$inst findITerm Q] getNet]
    }
    return $chain
}
proc out_buffer {index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "cts: scan_out\[$index\] has no driver"
}
proc remove_idle_buffers {} {
    set removed 1
    set count 0
    while {$removed} {
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[string match $::spare_prefix* [$inst getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            set input [[$inst findITerm A] getNet]
            if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            set removed 1
            incr count
        }
    }
    return $count
}

set index 0
set moved 0
dict for {clock count} $scan_chains {
    set mean [mean_arrival $clock]
    for {set chain_number 0} {$chain_number < $count} {incr chain_number} {
        set chain [walk_chain $index]
        set length [llength $chain]
        foreach end {first last} {
            set position [expr {$end eq "first" ? 0 : $length - 1}]
            set offset [flop_offset [lindex $chain $position] $mean]
            if {abs($offset) <= $scan_end_skew} continue
            set step [expr {$end eq "first" ? 1 : -1}]
            set found -1
            for {set k [expr {$position + $step}]} {$k > 0 && $k < $length - 1} {incr k $step} {
                if {abs([flop_offset [lindex $chain $k] $mean]) <= $scan_end_skew / 2} {
                    set found $k
                    break
                }
            }
            if {$found < 0} {
                error "cts: no flop of chain $index is near enough to the mean to end it"
            }
            set off [lindex $chain $position]
            set near [lindex $chain $found]
            set after [lindex $chain [expr {$found + 1}]]
            set before [lindex $chain [expr {$found - 1}]]
            if {$end eq "first"} {
                # scan_in, near, off ... before, after
                set into_off [[$off findITerm SCD] getNet]
                set into_near [[$near findITerm SCD] getNet]
                foreach {flop net} [list $near $into_off $off [[$near findITerm Q] getNet] $after $into_near] {
                    set pin [$flop findITerm SCD]
                    $pin disconnect
                    $pin connect $net
                }
            } else {
                # before, after ... off, near, scan_out
                set into_near [[$near findITerm SCD] getNet]
                set buffer_pin [[out_buffer $index] findITerm A]
                foreach {pin net} [list [$after findITerm SCD] $into_near [$near findITerm SCD] [[$off findITerm Q] getNet] \
                        $buffer_pin [[$near findITerm Q] getNet]] {
                    $pin disconnect
                    $pin connect $net
                }
            }
            puts [format "cts: chain %d %s flop %s off the mean by %.3f ns, replaced by %s" \
                $index $end [$off getName] $offset [$near getName]]
            incr moved
            set chain [walk_chain $index]
            if {[llength $chain] != $length} {
                error "cts: chain $index has [llength $chain] flops after the move, expected $length"
            }
        }
        incr index
    }
}
puts "cts: $moved chain ends moved, [remove_idle_buffers] idle buffers removed"

# List the chains as they now stand
set report [open $out_dir/scan_chains_cts.txt w]
puts $report "# generated by flow/cts.tcl: chain, clock, length, first flop, last flop"
set index 0
dict for {clock count} $scan_chains {
    for {set chain_number 0} {$chain_number < $count} {incr chain_number} {
        set chain [walk_chain $index]
        puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
}
close $report

# Give each spare flop a free pin on the gated trees near it
# An ECO flop needs the gated clock of the flops that it joins. Where no net of such a tree has room
# within the reach, a buffer on the tree's nearest net with room is put beside the spare flop, with its
# output left open for the ECO. It is named as a member of the flop's group, which keeps it from idle
# buffer removal.
source [file dirname [info script]]/regions.tcl
source [file dirname [info script]]/spare_clocks.tcl
lassign [macro_columns $block] macros columns
set region_boxes [floorplan_regions [$block getCoreArea] $macros $columns $list_macro]
lassign [gated_trees $block] trees tree_flops tree_taps
set region_trees [trees_by_region $region_boxes $tree_flops]
set reach [expr {$spare_clock_reach * [$block getDbUnitsPerMicron]}]
set taps 0
foreach entry [spare_flop_points $block] {
    lassign $entry name x y
    set region [point_region $region_boxes $x $y]
    set group [string range $name 0 end-[string length _flop]]
    foreach gate [near_trees $region_trees $tree_flops $region $x $y $reach] {
        lassign [nearest_free_net [dict get $trees $gate] $fanout_limit $x $y] net distance
        if {$distance <= $reach} continue
        if {$net eq "NULL"} {
            error "cts: the tree of $gate has no net with room for a spare tap"
        }
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_tap_cell] ${group}_clock_$taps]
        [$tap findITerm A] connect $net
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        $tap setDoNotTouch 1
        puts [format "cts: %s tap for %s on %s, whose nearest free pin was %.1f um away" \
            [$tap getName] $gate [$net getName] [expr {$distance / [$block getDbUnitsPerMicron]}]]
        incr taps
    }
}
puts "cts: $taps spare clock taps added"

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "cts: before repair, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Keep the port buffers
# Setup repair can replace a port's buffer with an inverter, and every port must meet a buffer first.
set_dont_touch [get_cells -quiet {input* output*}]

# Repair electrical limits, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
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
