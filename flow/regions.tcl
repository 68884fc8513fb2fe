# Floorplan regions

# Find the macros and group them into columns keyed by their west edge
proc macro_columns {block} {
    set macros {}
    set columns [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            dict lappend columns [[$inst getBBox] xMin] $inst
        }
    }
    list $macros $columns
}

# Find the region boxes from the placed macros
# The columns are keyed by their west edge. The slot beside the match list runs from its east edge to
# the second column edge, over the match list's height.
proc floorplan_regions {core macros columns list_macro} {
    set column_x [lsort -integer [dict keys $columns]]
    set stack_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
    set edges [list [$core xMin]]
    foreach x $column_x {
        lappend edges $x
        set widest 0
        foreach inst [dict get $columns $x] {
            set widest [expr {max($widest, [[$inst getBBox] xMax])}]
        }
        lappend edges $widest
    }
    lappend edges [$core xMax]
    set region_boxes [dict create]
    set names {west_strip column_1 channel_a column_2 channel_b column_3 channel_d column_4 channel_c column_5 east_strip}
    for {set i 0} {$i < [llength $names]} {incr i} {
        if {[string match column_* [lindex $names $i]]} continue
        dict set region_boxes [lindex $names $i] [list [lindex $edges $i] [$core yMin] [lindex $edges [expr {$i + 1}]] $stack_top]
    }
    dict set region_boxes north_band [list [$core xMin] $stack_top [$core xMax] [$core yMax]]
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $list_macro} {
            set list_box [$inst getBBox]
            dict set region_boxes match_list_slot [list [$list_box xMax] [$list_box yMin] [lindex $edges 2] [$list_box yMax]]
        }
    }
    return $region_boxes
}
