# Region utilization of a layout

source flow/settings.tcl
set start_db $::env(CHECK_DB)
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[info exists ::env(REGION_UTILIZATION_MAX)] && $::env(REGION_UTILIZATION_MAX) ne ""} {
    set region_utilization_max $::env(REGION_UTILIZATION_MAX)
}
puts "regions: [file tail $start_db], bar [expr {round(100 * $region_utilization_max)}]%"

# Find the macro columns, west to east
source flow/regions.tcl
lassign [macro_columns $block] macros columns
set column_x [lsort -integer [dict keys $columns]]
if {[llength $macros] != 15 || [llength $column_x] != 5} {
    puts "regions: [llength $macros] macros in [llength $column_x] columns, the region table needs 15 in 5"
    puts "REGIONS FAIL the check could not run"
    exit 1
}

# Build the regions as the floorplan check does
set region_boxes [floorplan_regions [$block getCoreArea] $macros $columns $list_macro]
if {![dict exists $region_boxes match_list_slot]} {
    puts "regions: no $list_macro macro for the slot beside the match list"
    puts "REGIONS FAIL the check could not run"
    exit 1
}

# Sum cell area by region
# Fill and decap cells (class CORE SPACER) are kept apart, because after routing they cover every free
# site and would put each region near 100%.
set region_cells [dict create]
set region_fill [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set target [expr {[$master isFiller] ? "region_fill" : "region_cells"}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {name region} $region_boxes {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict incr $target $name [expr {[$master getWidth] * [$master getHeight]}]
            if {$name ne "match_list_slot"} break
        }
    }
}
if {$unplaced} {
    puts "regions: $unplaced cells are not placed"
    puts "REGIONS FAIL the check could not run"
    exit 1
}

# Free row area of each region, less its blockages
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
set rows [lmap row [$block getRows] {set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set blocked [lmap blockage [$block getBlockages] {set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
puts [format "     %-23s %10s %10s %10s %10s %7s" region "width um" "free mm2" "cells mm2" "fill mm2" util]
set crowded {}
set empty {}
dict for {name region} $region_boxes {
    set free 0.0
    foreach row $rows {
        set free [expr {$free + [overlap $row $region]}]
    }
    foreach box $blocked {
        set free [expr {$free - [overlap $box $region]}]
    }
    set cells [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0}]
    set fill [expr {[dict exists $region_fill $name] ? [dict get $region_fill $name] : 0}]
    if {$free <= 0 || $cells == 0} {
        lappend empty $name
        continue
    }
    set share [expr {$cells / $free}]
    set width [expr {([lindex $region 2] - [lindex $region 0]) / $dbu}]
    puts [format "     %-23s %10.1f %10.3f %10.3f %10.3f %6.1f%%" $name $width [expr {$free / $dbu / $dbu / 1e6}] \
        [expr {$cells / $dbu / $dbu / 1e6}] [expr {$fill / $dbu / $dbu / 1e6}] [expr {100 * $share}]]
    if {$share > $region_utilization_max} {
        lappend crowded [format "%s %.1f%%" $name [expr {100 * $share}]]
    }
}

# Verdict
set bar [expr {round(100 * $region_utilization_max)}]
if {[llength $empty]} {
    puts "REGIONS FAIL no rows or no cells in [join $empty {, }]"
    exit 1
}
if {[info exists ::env(REGION_REPORT_ONLY)] && $::env(REGION_REPORT_ONLY) ne ""} {
    puts "REGIONS REPORT [expr {[llength $crowded] ? "over $bar%: [join $crowded {, }]" : "every region at or under $bar%"}]"
    exit 0
}
if {[llength $crowded]} {
    puts "REGIONS FAIL over $bar%: [join $crowded {, }]"
    exit 1
}
puts "REGIONS PASS every region at or under $bar%"
