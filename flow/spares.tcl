# Spare cell groups

# The placement script has found the regions from the placed macros, before it fenced the relay
set db [ord::get_db]
set radius [expr {$spare_radius * $dbu}]

# Cut each region into tiles within the coverage radius
# A tile is at most as wide as a square within the radius, and as tall as its width then allows.
set sites {}
dict for {region box} $region_boxes {
    lassign $box x1 y1 x2 y2
    set across [expr {max(1, int(ceil(($x2 - $x1) / (sqrt(2.0) * $radius))))}]
    set tile_width [expr {double($x2 - $x1) / $across}]
    set tile_height [expr {2.0 * sqrt($radius * $radius - $tile_width * $tile_width / 4.0)}]
    set down [expr {max(1, int(ceil(($y2 - $y1) / $tile_height)))}]
    set tile_height [expr {double($y2 - $y1) / $down}]
    for {set i 0} {$i < $across} {incr i} {
        for {set j 0} {$j < $down} {incr j} {
            lappend sites [list $region [expr {round($x1 + ($i + 0.5) * $tile_width)}] [expr {round($y1 + ($j + 0.5) * $tile_height)}] [expr {$x2 - $x1}]]
        }
    }
}
set coverage_groups [llength $sites]

# Add groups where the control-heavy units sit
# Each unit's flops are taken in bands as the scan chains take them, and a group goes to the middle flop
# of every run of the set number of them.
proc region_of {boxes x y} {
    dict for {region box} $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return [list $region [expr {$x2 - $x1}]]
        }
    }
    return {}
}
set band [expr {round($scan_band_height * $dbu)}]
set control_groups 0
foreach pattern $spare_control_units {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend rows [expr {$y / $band}] [list $x $y]
    }
    set path {}
    set reverse 0
    foreach row [lsort -integer [dict keys $rows]] {
        set ordered [lsort -integer -index 0 [dict get $rows $row]]
        if {$reverse} {
            set ordered [lreverse $ordered]
        }
        lappend path {*}$ordered
        set reverse [expr {!$reverse}]
    }
    set runs [expr {([llength $path] + $spare_control_flops - 1) / $spare_control_flops}]
    for {set k 0} {$k < $runs} {incr k} {
        set first [expr {$k * [llength $path] / $runs}]
        set last [expr {($k + 1) * [llength $path] / $runs - 1}]
        lassign [lindex $path [expr {($first + $last) / 2}]] x y
        set place [region_of $region_boxes $x $y]
        if {![llength $place]} {
            error "spares: the middle flop of a run of $pattern at [expr {$x / $dbu}] [expr {$y / $dbu}] um lies in no region"
        }
        lappend sites [list [lindex $place 0] $x $y [lindex $place 1]]
        incr control_groups
    }
    puts "spares: $pattern has [llength $path] flops, $runs groups"
}

# Build each group in rows around its site
# Every input is tied low, so the gates and the flop stand still, the flop held in reset, and every
# output stays open until an ECO joins it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set counts [dict create]
foreach site $sites {
    lassign $site region x y region_width
    set name [format "%s%03d" $spare_prefix $index]
    set ties {}
    for {set k 0} {$k < $spare_ties} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${name}_tie_$k]
        set net [odb::dbNet_create $block ${name}_low_$k]
        [$tie findITerm L_LO] connect $net
        lappend ties $tie
    }
    set inputs {}
    set members $ties
    foreach {kind master} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
        lappend members $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set per_tie [expr {([llength $inputs] + $spare_ties - 1) / $spare_ties}]
    if {$per_tie > $fanout_limit} {
        error "spares: a group has [llength $inputs] inputs, more than $spare_ties tie cells can drive"
    }
    for {set k 0} {$k < [llength $inputs]} {incr k} {
        [lindex $inputs $k] connect [[[lindex $ties [expr {$k / $per_tie}]] findITerm L_LO] getNet]
    }

    # Lay the members out in rows no wider than the region
    set width_limit [expr {min(40 * $dbu, $region_width - 4 * $dbu)}]
    set total 0
    foreach inst $members {
        incr total [[$inst getMaster] getWidth]
    }
    set row_count [expr {int(ceil(double($total) / $width_limit))}]
    set row_width [expr {min($total, $width_limit)}]
    set left [expr {($x - $row_width / 2) / $site_width * $site_width}]
    set cursor $left
    set row_y [expr {($y - $row_count * $row_height / 2) / $row_height * $row_height}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left + $row_width && $cursor > $left} {
            set cursor $left
            incr row_y $row_height
        }
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor $width
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
    }
    dict incr counts $region
    incr index
}
puts "spares: $index groups, $coverage_groups for coverage and $control_groups for control logic, by region [dict get $counts]"
puts "spares: [expr {$index * ([llength $spare_cells] / 2 + $spare_ties)}] cells"

# Place each revision tie cell at the read multiplexer cell that it feeds
set revision 0
foreach inst [$block getInsts] {
    if {![string match $revision_pattern [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set loads [expr {$output eq "" || [$output getNet] eq "NULL" ? {} : [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]}]
    if {[llength $loads] != 1} {
        error "spares: revision tie cell [$inst getName] has [llength $loads] loads, one expected"
    }
    set box [[[lindex $loads 0] getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr revision
}
if {$revision != 8} {
    error "spares: found $revision revision tie cells matching $revision_pattern, 8 expected"
}
puts "spares: $revision revision tie cells placed at their read multiplexer cells"
