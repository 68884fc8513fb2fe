# ECO round of sgc_top

source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set start_db $out_dir/routed.odb

# Time the ports against the built tree
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Read the route stage's extraction at both corners
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/reroute.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/routed_$corner.spef
}

proc report_slack {when} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
            $when $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

proc count_violations {when} {
    set counts [dict create \
        setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    set found [lmap {kind count} $counts {format "%s %d" $kind $count}]
    puts "eco: $when, violations by kind: [join $found {, }]"
    return $counts
}

# Count what misses on the routed layout
report_slack before
set found [count_violations before]
set electrical [expr {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout]}]

# Find the ends that keep less than the slow corner's hold margin
# Hold repair works to the fast corner's margin, which leaves a few ends between the matcher's gated
# trees narrow at the slow corner.
set narrow_ends {}
foreach path [find_timing_paths -path_delay min -corner slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $slow_hold_margin] {
    lappend narrow_ends [get_full_name [get_property $path endpoint]]
}
puts "eco: [llength $narrow_ends] ends under $slow_hold_margin ns of hold at the slow corner"

# Leave output ports to their budgets
# A pad ahead of a port would move the port's own timing, which the output budget and repair set.
set port_ends {}
set pin_ends {}
foreach name $narrow_ends {
    if {[llength [get_ports -quiet $name]]} {
        lappend port_ends $name
    } else {
        lappend pin_ends $name
    }
}
if {[llength $port_ends]} {
    puts "eco: [llength $port_ends] of them are output ports, left unpadded: [join $port_ends {, }]"
}
set narrow_ends $pin_ends

# Pass the routed layout on unchanged when nothing misses
# The files are copied rather than written again, so that the GDS and every view stay exactly as routed.
if {$electrical + [dict get $found setup] + [dict get $found hold] + [llength $narrow_ends] == 0} {
    puts "eco: nothing to repair, final.* are copies of routed.*"
    foreach suffix {.odb .v .spef _slow.spef _fast.spef .def} {
        file copy -force $out_dir/routed$suffix $out_dir/final$suffix
        file mtime $out_dir/final$suffix [clock seconds]
    }
    report_checks -path_delay max -corner slow -group_path_count 10 > $out_dir/eco_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 > $out_dir/eco_hold.rpt
    exit 0
}

# Take the fill out so that new and larger cells find room
remove_fillers

# Note every cell's master and place, and every net's pins
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation]
}
proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $pins
}
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair each kind that misses, with the route stage's margins
global_route -start_incremental
if {$electrical > 0} {
    repair_design -slew_margin 25
}
if {[dict get $found setup] > 0} {
    repair_timing -setup -setup_margin $route_setup_margin
}
if {[dict get $found hold] > 0} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}

# Put one buffer ahead of each narrow end, beside it
set padded 0
foreach name $narrow_ends {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_pad_cell] "hold_pad_$padded"]
    set pad_net [odb::dbNet_create $block "hold_pad_net_$padded"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pad_net
    $iterm connect $pad_net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr padded
}
if {$padded} {
    global_connect
    puts "eco: $padded ends padded for slow-corner hold"
}

# Legalize new, resized and moved cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Count the changed cells
set changes [dict create new 0 resized 0 moved 0 removed 0]
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict incr changes new
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        dict incr changes resized
    } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
        dict incr changes moved
    } else {
        continue
    }
    lappend changed_cells $inst
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr changes removed
    }
}
puts "eco: cells [join [lmap {kind count} $changes {format "%s %d" $kind $count}] {, }]"

# Strip the wires of every net whose pins changed or moved
set touched_nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] &&
        (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set touched_nets $name $net
    }
}
set touched_nets [add_cell_nets $touched_nets $changed_cells]
strip_wires $touched_nets
puts "eco: [dict size $touched_nets] nets lose their wires"

# Route the touched nets
global_route -end_incremental
file delete -force $out_dir/eco_drc.rpt
set route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $out_dir/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas, fill and count the markers
finish_route eco $route_args $out_dir/eco_drc.rpt

# Write the changed design before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Extract and time at both corners
extract_routes $out_dir/final.spef
report_slack after
count_violations after
report_checks -path_delay max -corner slow -group_path_count 10 > $out_dir/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $out_dir/eco_hold.rpt
report_design_area
