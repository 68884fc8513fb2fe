# Floorplan and scan check

source [file dirname [info script]]/settings.tcl
set start_db $::env(CHECK_DB)
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {name passed detail} {
    puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}
proc um {value} {
    expr {$value / $::dbu}
}

# Check the outline and layer settings
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - 1.5) < 0.001}] [format "die %.2f x %.2f um, width over height %.4f" [um [$die dx]] [um [$die dy]] $aspect]
verdict signal_layers [expr {$min_signal_layer in {Metal1 Metal2} && $max_signal_layer eq "TopMetal1"}] "$min_signal_layer to $max_signal_layer"
set top_shapes 0
set top_metal2 [$tech findLayer TopMetal2]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_metal2} {
                incr top_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia] == 0 && [$shape getTechLayer] eq $top_metal2} {
                incr top_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top_metal2} {
                incr top_shapes
            }
        }
    }
}
verdict top_metal2 [expr {$top_shapes == 0}] "$top_shapes shapes on TopMetal2"

# Check the memories
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 15}] "[llength $macros] macros"
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || !$on_grid || !$fixed} {
        lappend illegal [$inst getName]
    }
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
verdict macro_legal [expr {[llength $illegal] == 0 && $overlaps == 0}] "[llength $illegal] outside the core, off grid or loose, $overlaps overlaps"

# Find each macro's pin side
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[tcl::mathfunc::min {*}$pin_x] > $middle} {
        return east
    } elseif {[tcl::mathfunc::max {*}$pin_x] < $middle} {
        return west
    }
    return both
}

# Group the macros into columns, west to east
set columns [dict create]
foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
verdict columns [expr {[llength $column_x] == 5}] "[llength $column_x] columns"
set expected_sides {east east west east west}
set wrong {}
set index 0
foreach x $column_x {
    foreach inst [dict get $columns $x] {
        set side [pin_side $inst]
        if {$side ne [lindex $expected_sides $index] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
            lappend wrong "[$inst getName] [$inst getOrient] pins $side"
        }
    }
    incr index
}
verdict macro_orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong {; }] : "pin edges face channels A, B, B, C and C"}]

# Column contents
set contents {}
foreach x $column_x {
    set names [lmap inst [dict get $columns $x] {$inst getName}]
    set unit [lsort -unique [lmap name $names {lindex [split $name .] 0}]]
    lappend contents $unit
}
verdict column_contents [expr {$contents eq {{u_est u_match} u_lstore u_lstore u_lstore u_lstore}}] "$contents"

# Regions, west to east, then the north band
source [file dirname [info script]]/regions.tcl
set region_boxes [floorplan_regions $core $macros $columns $list_macro]

# Check the channel widths against the settings
set planned [dict create west_strip $west_strip channel_a $channel_a channel_b $channel_b channel_d $channel_d channel_c $channel_c]
set off {}
dict for {name width} $planned {
    lassign [dict get $region_boxes $name] x1 y1 x2 y2
    if {abs([um [expr {$x2 - $x1}]] - $width) > 0.5} {
        lappend off [format "%s %.2f um for %.2f" $name [um [expr {$x2 - $x1}]] $width]
    }
}
verdict channel_widths [expr {[llength $off] == 0}] [expr {[llength $off] ? [join $off {; }] : "as set"}]

# Keep-outs
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set halo [expr {round($pin_halo * $dbu)}]
set missing {}
foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set want [expr {$side eq "east" ? [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] : [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]}]
    set covered 0
    foreach blockage $blockages {
        if {[$blockage xMin] <= [lindex $want 0] && [$blockage xMax] >= [lindex $want 2] && [$blockage yMin] <= [lindex $want 1] && [$blockage yMax] >= [lindex $want 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend missing [$inst getName]
    }
}
verdict pin_halos [expr {[llength $missing] == 0}] "[expr {15 - [llength $missing]}] of 15 pin edges keep a [format %.0f $pin_halo] um halo"

# Standard cells: placement, keep-outs and regions
set keepouts [lmap blockage $blockages {list [$blockage xMin] [$blockage yMin] [$blockage xMax] [$blockage yMax]}]
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($back_halo * $dbu) - 1}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set intruders 0
set unplaced 0
set region_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            incr intruders
            break
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name region} $region_boxes {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict incr region_cells $name [expr {[$master getWidth] * [$master getHeight]}]
            if {$name ne "match_list_slot"} break
        }
    }
}
verdict cells_placed [expr {$unplaced == 0}] "$unplaced unplaced"
verdict keep_outs [expr {$intruders == 0}] "$intruders cells in halos or on macros"

# Free row area of each region, less its blockages
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
set rows [lmap row [$block getRows] {set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set blocked [lmap blockage $blockages {list [$blockage xMin] [$blockage yMin] [$blockage xMax] [$blockage yMax]}]
puts [format "     %-23s %10s %10s %10s %7s" region "width um" "free mm2" "cells mm2" util]
set crowded {}
dict for {name region} $region_boxes {
    set free 0.0
    foreach row $rows {
        set piece [overlap $row $region]
        if {$piece > 0} {
            set free [expr {$free + $piece}]
        }
    }
    foreach box $blocked {
        set free [expr {$free - [overlap $box $region]}]
    }
    set cells [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0}]
    set share [expr {$free > 0 ? $cells / $free : 0.0}]
    puts [format "     %-23s %10.1f %10.3f %10.3f %6.1f%%" $name [um [expr {[lindex $region 2] - [lindex $region 0]}]] \
        [expr {$free / $dbu / $dbu / 1e6}] [expr {$cells / $dbu / $dbu / 1e6}] [expr {100 * $share}]]
    if {$share > $region_utilization_max} {
        lappend crowded [format "%s %.1f%%" $name [expr {100 * $share}]]
    }
}
verdict region_utilization [expr {[llength $crowded] == 0}] [expr {[llength $crowded] ? "over [expr {round(100 * $region_utilization_max)}]%: [join $crowded {, }]" : "every region at or under [expr {round(100 * $region_utilization_max)}]%"}]

# Pin sides
proc edge_of {bterm die} {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    return inside
}
set sides [dict create \
    left {vid_in_* fs_in_* core_clk core_rst_n fs_clk fs_rst_n} \
    right {vid_out_* fs_out_*} \
    top {ahb_* scan_* test_mode}]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want none
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $edge
            }
        }
    }
    set found [edge_of $bterm $die]
    if {$found ne $want} {
        lappend misplaced "$name on $found"
    }
    incr counted
}
verdict pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] {; }] : "$counted signal pins on their edges"}]

# Supply pins
set supply_pins {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set north 0
    set south 0
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                if {[$box yMax] >= [$die yMax]} { incr north }
                if {[$box yMin] <= [$die yMin]} { incr south }
            }
        }
    }
    set layers [lsort -unique $layers]
    lappend supply_pins [expr {$north == $wide_strap_count && $south == $wide_strap_count && $layers eq "TopMetal1"}]
    puts [format "     %-28s %d north, %d south, on %s" "$net_name pins" $north $south $layers]
}
verdict supply_pins [expr {[lsort -unique $supply_pins] eq "1"}] "$wide_strap_count per rail on the north and south edges, TopMetal1 only"

# Scan flops and their test pins
proc driver_root {net} {
    # Follow buffers and inverter pairs back to the driving port or cell.
    set inverted 0
    for {set depth 0} {$depth < 400} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "inverted port:[$bterm getName]" : "port:[$bterm getName]"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} { return none }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return "cell:$master"
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return none }
    }
    return deep
}
# A spare flop is counted apart when its clock and scan enable come from a tie cell of its own group,
# which holds it still until an ECO stitches it into its band's chain.
source [file dirname [info script]]/spare_rules.tcl
proc held_spare {inst} {
    if {![string match $::spare_prefix* [$inst getName]]} {
        return 0
    }
    foreach pin {CLK SCE} {
        if {![spare_tied_pin "[$inst getName]/$pin"]} {
            return 0
        }
    }
    return 1
}
set plain 0
set scan 0
set spare_flops 0
set loose_enable 0
set loose_data 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
        incr plain
    }
    if {[string match sg13g2_sdf* $master] && [held_spare $inst]} {
        incr spare_flops
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [driver_root $enable] ne "port:scan_en"} {
            incr loose_enable
        }
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            incr loose_data
        }
    }
    if {$master eq "sg13g2_slgcp_1"} {
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [driver_root $enable] ne "port:scan_en"} {
            incr loose_enable
        }
    }
}
verdict scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops or latches, $spare_flops held spare flops apart"
verdict scan_enable [expr {$loose_enable == 0}] "$loose_enable scan flops or clock gates off scan_en"
verdict scan_data [expr {$loose_data == 0}] "$loose_data scan inputs open"
# Scan chains
# Each chain is followed from its scan_in port, through buffers and inverter pairs, from flop to flop
# until it reaches a port.
proc clock_source {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "cell:$master"
        }
        if {$net eq "NULL"} { return none }
    }
    return deep
}
proc scan_loads {net} {
    # Scan inputs and ports that a net reaches through buffers and inverter pairs, uninverted.
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        lassign $pending net inverted
        set pending [lrange $pending 2 end]
        foreach bterm [$net getBTerms] {
            if {!$inverted && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {!$inverted && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Find the synchronizers' first stages by their RTL instance names
set sync_names {}
foreach file [glob rtl/*.v] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {\m(?:sgc_sync2|sgc_reset_sync|sgc_reset_sync_clocked)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend sync_names $name
    }
}
set first_stages {}
foreach inst [$block getInsts] {
    foreach sync $sync_names {
        if {[string match "*.$sync.stage1\$*" [$inst getName]]} {
            lappend first_stages [$inst getName]
        }
    }
}
verdict sync_first_stages [expr {[llength $first_stages] == [llength $sync_names] && [llength $sync_names] > 0}] "[llength $first_stages] first stages for [llength $sync_names] synchronizers in the RTL"

# Follow every chain
set chain_count 0
set chain_clocks [dict create]
set crossings {}
set bad_ends {}
set broken {}
set on_chain [dict create]
set lengths [dict create]
set index 0
while {[set in_port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$in_port getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    set members {}
    set clocks {}
    set end ""
    while {[llength $loads] == 1 && [llength $members] <= $scan + 1} {
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set end [$load getName]
            break
        }
        set inst [$load getInst]
        lappend members [$inst getName]
        dict incr on_chain [$inst getName]
        lappend clocks [clock_source [[$inst findITerm CLK] getNet]]
        set q [[$inst findITerm Q] getNet]
        set loads [expr {$q eq "NULL" ? {} : [scan_loads $q]}]
    }
    set clock_set [lsort -unique $clocks]
    if {[llength $clock_set] > 1} {
        lappend crossings "chain $index on $clock_set"
    }
    if {$end ne "scan_out\[$index\]" || [llength $members] == 0} {
        lappend broken "chain $index ends [expr {$end eq "" ? "after [llength $members] flops with [llength $loads] scan loads" : "at $end"}]"
    } else {
        incr chain_count
        dict lappend chain_clocks [lindex $clock_set 0] $index
        dict lappend lengths [lindex $clock_set 0] [llength $members]
        if {[lindex $members end] in $first_stages} {
            lappend bad_ends "chain $index ends on [lindex $members end]"
        }
    }
    incr index
}
set expected_total [tcl::mathop::+ {*}[dict values $scan_chains]]
verdict scan_chains [expr {$chain_count == $expected_total && [llength $broken] == 0}] [expr {[llength $broken] ? [join [lrange $broken 0 3] {; }] : "$chain_count chains from scan_in to scan_out, $expected_total expected"}]
set per_clock {}
set counts_right 1
dict for {clock count} $scan_chains {
    set found [expr {[dict exists $chain_clocks $clock] ? [llength [dict get $chain_clocks $clock]] : 0}]
    lappend per_clock "$clock $found of $count"
    if {$found != $count} {
        set counts_right 0
    }
}
verdict chain_clocks [expr {$counts_right && [dict size $chain_clocks] == [dict size $scan_chains]}] [join $per_clock {, }]
verdict chain_crossings [expr {[llength $crossings] == 0}] [expr {[llength $crossings] ? [join $crossings {; }] : "every chain on one clock"}]
verdict chain_ends [expr {[llength $bad_ends] == 0}] [expr {[llength $bad_ends] ? [join $bad_ends {; }] : "no chain ends on a synchronizer's first stage"}]
set spreads {}
set balanced 1
dict for {clock values} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend spreads "$clock [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values]"
    if {$spread > $scan_length_spread_max} {
        set balanced 0
    }
}
verdict chain_balance [expr {$balanced && [dict size $lengths] > 0}] [join $spreads {, }]
set twice [llength [lmap {name count} $on_chain {expr {$count > 1 ? $name : [continue]}}]]
verdict chain_cover [expr {[dict size $on_chain] == $scan && $twice == 0}] "[dict size $on_chain] of $scan scan flops on a chain, $twice on more than one, $spare_flops held spare flops apart"

# Spare groups
# Every region must hold a group. The distance from each placed cell to the nearest group's centre is
# reported against the 200 um aim.
set group_members [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend group_members $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set centres {}
set region_groups [dict create]
dict for {group points} $group_members {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend centres [list $x $y]
    dict for {name region} $region_boxes {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict incr region_groups $name
            break
        }
    }
}
set reach [dict create]
if {[llength $centres]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced] || [string match $spare_prefix* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        dict for {name region} $region_boxes {
            lassign $region x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                if {![dict exists $reach $name] || [dict get $reach $name] < $nearest} {
                    dict set reach $name $nearest
                }
                break
            }
        }
    }
}
puts [format "     %-23s %10s %16s" region groups "farthest cell um"]
set bare {}
dict for {name region} $region_boxes {
    set groups [expr {[dict exists $region_groups $name] ? [dict get $region_groups $name] : 0}]
    set farthest [expr {[dict exists $reach $name] ? [format %.1f [um [dict get $reach $name]]] : "-"}]
    puts [format "     %-23s %10d %16s" $name $groups $farthest]
    if {$groups == 0} {
        lappend bare $name
    }
}
verdict spare_groups [expr {[llength $bare] == 0}] [expr {[llength $bare] ? "no spare group in [join $bare {, }]" : "[dict size $group_members] groups, every region holds one"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
