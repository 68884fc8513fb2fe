# Buffer trees for wide nets

# Split items of the form {x y payload} across their longer side, in proportion to the groups on each
# side, until each group holds at most the limit
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set cut [expr {[llength $sorted] * ($groups / 2) / $groups}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_groups [lrange $sorted $cut end] $limit]
}

# Take out the buffers below a root net, and with inverters set the inverter pairs too
# Every pin that the old tree reached is disconnected and returned with the count of cells taken out. A
# pin behind an odd number of inverters fails, since it must see the root itself. Without inverters set,
# an inverter is a sink.
proc take_out_tree {root context inverters} {
    set sinks {}
    set old_cells {}
    set pending [list $root 0]
    while {[llength $pending]} {
        lassign $pending net inverted
        set pending [lrange $pending 2 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend old_cells $inst
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {$inverters && [string match sg13g2_inv_* $master]} {
                lappend old_cells $inst
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {$inverted} {
                error "$context: [$inst getName] takes [$root getName] inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $old_cells {
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        set net [$output getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $root} {
            odb::dbNet_destroy $net
        }
    }
    list $sinks [llength $old_cells]
}

# Drive the sink pins from the root net through a tree of buffers
# A buffer goes to the centre of each group of sinks, and the buffers are grouped the same way up to the
# root. Instances are named PREFIX_tree_LEVEL_GROUP and nets PREFIX_net_LEVEL_GROUP. With keep set, the
# buffers and their nets are kept from later repair. Returns the buffer count and the number of levels.
proc plant_tree {root sinks prefix leaf_cell tree_cell fanout {keep 0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set items [lmap iterm $sinks {
        set box [$iterm getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
    }]
    set level 0
    set buffers 0
    set planted {}
    while {[llength $items] > $fanout} {
        set next {}
        set group_index 0
        foreach group [split_groups $items $fanout] {
            set x 0.0
            set y 0.0
            foreach item $group {
                set x [expr {$x + [lindex $item 0] / double([llength $group])}]
                set y [expr {$y + [lindex $item 1] / double([llength $group])}]
            }
            set x [expr {round($x)}]
            set y [expr {round($y)}]
            set cell [expr {$level == 0 ? $leaf_cell : $tree_cell}]
            set buffer [odb::dbInst_create $block [$db findMaster $cell] "${prefix}_tree_${level}_$group_index"]
            set net [odb::dbNet_create $block "${prefix}_net_${level}_$group_index"]
            [$buffer findITerm X] connect $net
            foreach item $group {
                [lindex $item 2] connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend planted $buffer $net
            lappend next [list $x $y [$buffer findITerm A]]
            incr group_index
            incr buffers
        }
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 2] connect $root
    }
    if {$keep} {
        foreach {buffer net} $planted {
            $buffer setDoNotTouch 1
            $net setDoNotTouch 1
        }
    }
    list $buffers $level
}
