# Spare flops and gated clock trees

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the nets, flops and open taps of each clock gate's tree
# A tree runs from the gate's output through buffers and inverters. Spare flops are left out, and a gate
# further down starts a tree of its own. A buffer with an open output is a tap left for an ECO. Returns
# three dicts keyed by the gate's name.
proc gated_trees {block} {
    set trees [dict create]
    set tree_flops [dict create]
    set tree_taps [dict create]
    foreach gate [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]] || [string match $::spare_prefix* [$gate getName]]} continue
        set nets {}
        set flops {}
        set taps {}
        set pending [list [[$gate findITerm GCLK] getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL" || $net in $nets} continue
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output eq "NULL"} {
                        lappend taps [inst_centre $inst]
                    }
                    lappend pending $output
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend pending [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master] \
                        && ![string match $::spare_prefix* [$inst getName]]} {
                    lappend flops [inst_centre $inst]
                }
            }
        }
        dict set trees [$gate getName] $nets
        dict set tree_flops [$gate getName] $flops
        dict set tree_taps [$gate getName] $taps
    }
    list $trees $tree_flops $tree_taps
}

# Region holding a point, or an empty string
proc point_region {boxes x y} {
    dict for {region box} $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $region
        }
    }
    return ""
}

# Name and centre of every spare flop
proc spare_flop_points {block} {
    set points {}
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
            lappend points [list [$inst getName] {*}[inst_centre $inst]]
        }
    }
    return $points
}

# Pins of a tree that can take one more load
# Each net below the fanout limit gives its driver's and its loads' centres, and each open tap its own.
proc free_pin_points {nets taps limit} {
    set points $taps
    foreach net $nets {
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$loads >= $limit} continue
        foreach iterm [$net getITerms] {
            lappend points [inst_centre [$iterm getInst]]
        }
    }
    return $points
}

proc nearest_distance {points x y} {
    set nearest Inf
    foreach point $points {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Nearest tree net with room under the fanout limit
proc nearest_free_net {nets limit x y} {
    set nearest Inf
    set found NULL
    foreach net $nets {
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$loads >= $limit} continue
        foreach iterm [$net getITerms] {
            lassign [inst_centre [$iterm getInst]] px py
            set distance [expr {hypot($x - $px, $y - $py)}]
            if {$distance < $nearest} {
                set nearest $distance
                set found $net
            }
        }
    }
    list $found $nearest
}

# Gated trees with flops in each region
proc trees_by_region {region_boxes tree_flops} {
    set region_trees [dict create]
    dict for {gate flops} $tree_flops {
        foreach point $flops {
            set region [point_region $region_boxes {*}$point]
            if {$region ne "" && (![dict exists $region_trees $region] || $gate ni [dict get $region_trees $region])} {
                dict lappend region_trees $region $gate
            }
        }
    }
    return $region_trees
}

# Gated trees near a spare flop
# These are the trees of the flop's region with a flop of their own within the reach, which an ECO that
# uses the spare can join.
proc near_trees {region_trees tree_flops region x y reach} {
    set near {}
    if {![dict exists $region_trees $region]} {
        return $near
    }
    foreach gate [dict get $region_trees $region] {
        if {[nearest_distance [dict get $tree_flops $gate] $x $y] <= $reach} {
            lappend near $gate
        }
    }
    return $near
}
