# Abstract against the routed layout

source [file dirname [info script]]/settings.tcl
set failures 0
set results {}
proc verdict {name passed detail} {
    set line [format "lef: %-4s %-18s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    puts $line
    lappend ::results $line
    if {!$passed} {
        incr ::failures
    }
}

# Read the routed layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [$die dx]
set height [$die dy]

# Read the abstract
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster sgc_top]
if {$master eq "NULL"} {
    verdict macro 0 "$::env(CHECK_LEF) has no MACRO sgc_top"
    exit 1
}

# Each shape as "LAYER x0 y0 x1 y1" from the die's corner, in microns
proc shape {layer x0 y0 x1 y1} {
    format "%s %.3f %.3f %.3f %.3f" $layer [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] \
        [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]
}
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape [[$box getTechLayer] getName] [expr {[$box xMin] - [$::die xMin]}] \
                [expr {[$box yMin] - [$::die yMin]}] [expr {[$box xMax] - [$::die xMin]}] [expr {[$box yMax] - [$::die yMin]}]]
        }
    }
    lsort $shapes
}
proc macro_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

# Name the edge that a shape touches
proc edge {shape} {
    lassign $shape layer x0 y0 x1 y1
    set right [expr {double($::width) / $::dbu}]
    set top [expr {double($::height) / $::dbu}]
    if {$x0 == 0} { return west }
    if {$x1 == $right} { return east }
    if {$y1 == $top} { return north }
    if {$y0 == 0} { return south }
    return inside
}

# Check the outline
verdict class [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"
verdict size [expr {[$master getWidth] == $width && [$master getHeight] == $height}] [format "%.3f by %.3f um, the DEF's die %.3f by %.3f um" \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Check the signal pins: names, directions, shapes and edges
set sides [dict create \
    west {vid_in_* fs_in_* core_clk core_rst_n fs_clk fs_rst_n} \
    east {vid_out_* fs_out_*} \
    north {ahb_* scan_* test_mode}]
set missing {}
set unlike {}
set misplaced {}
set counts [dict create west 0 east 0 north 0]
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    set shapes [macro_shapes $mterm]
    if {$shapes ne [pin_shapes $bterm] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend unlike $name
    }
    set want none
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    foreach one $shapes {
        if {[edge $one] ne $want} {
            lappend misplaced "$name on [edge $one]"
        }
    }
    if {[dict exists $counts $want]} {
        dict incr counts $want
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend extra [$mterm getName]
    }
}
verdict pin_names [expr {![llength $missing] && ![llength $extra]}] [expr {[llength $missing] || [llength $extra] ? \
    "missing: [lrange $missing 0 4]; extra: [lrange $extra 0 4]" : "$signals signal pins, as the DEF"}]
verdict pin_shapes [expr {![llength $unlike]}] [expr {[llength $unlike] ? \
    "unlike the DEF in shape or direction: [lrange $unlike 0 4]" : "every signal pin as the DEF in shape and direction"}]
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] {; }] : \
    "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north"}]

# Check the supply pins: five TopMetal1 straps a rail on each of the north and south edges
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    set bterm [$block findBTerm $net]
    if {$mterm eq "NULL" || $bterm eq "NULL"} {
        verdict supply_$net 0 "no pin $net in the abstract or the DEF"
        continue
    }
    set shapes [macro_shapes $mterm]
    set north 0
    set south 0
    set layers {}
    foreach one $shapes {
        lappend layers [lindex $one 0]
        switch [edge $one] {
            north { incr north }
            south { incr south }
        }
    }
    set layers [lsort -unique $layers]
    verdict supply_$net [expr {[$mterm getSigType] eq $use && $shapes eq [pin_shapes $bterm] && \
        $north == $wide_strap_count && $south == $wide_strap_count && $layers eq "TopMetal1"}] \
        "USE [$mterm getSigType], $north north and $south south on $layers, [expr {$shapes eq [pin_shapes $bterm] ? "as" : "unlike"}] the DEF"
}

# Check the obstructions: the whole outline on Metal1 to TopMetal1, nothing on TopMetal2
set blocked [dict create]
set top_shapes 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in {TopVia2 TopMetal2}} {
        incr top_shapes
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set blocked $layer 1
    }
}
foreach mterm [$master getMTerms] {
    foreach one [macro_shapes $mterm] {
        if {[lindex $one 0] in {TopVia2 TopMetal2}} {
            incr top_shapes
        }
    }
}
set open_layers [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {[dict exists $blocked $layer]} continue
    set layer
}]
verdict obstructions [expr {![llength $open_layers]}] \
    [expr {[llength $open_layers] ? "not blocked over the outline: $open_layers" : "Metal1 to TopMetal1 over the whole outline"}]
verdict top_metal2 [expr {$top_shapes == 0}] "$top_shapes shapes on TopVia2 or TopMetal2"

if {$failures > 0} {
    puts "lef: $::env(CHECK_LEF) FAILED with $failures faults"
    exit 1
}
set channel [open $::env(CHECK_OUT) w]
puts $channel [join $results \n]
close $channel
puts "lef: $::env(CHECK_LEF) matches $::env(CHECK_DEF)"
