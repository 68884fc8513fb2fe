# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch
# Narrow pairs come in tens across the core, as near the target pitch as its width allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set pairs [expr {10 * max(1, round($core_width / (10 * $strap_pitch_target)))}]
set strap_pitch [expr {floor(100 * $core_width / $pairs) / 100.0}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing [expr {$strap_pitch / 2 - $strap_width}]

# Wide pinned straps
# One pair runs over each logic channel and one over the first column, whose slot holds the estimator,
# from the north edge to the south edge. Feeding the channels from both ends keeps their drop low, since
# the macros cut the rails that would otherwise tie the channels to straps elsewhere. Each wide strap
# takes the middle of a gap between narrow straps, and the pair spans two neighbouring gaps, so it can
# centre on any channel to within a quarter pitch.
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set gap_pitch [expr {$strap_pitch / 2}]
set wide_centres [list [expr {[lindex $column_x 0] + $column_width / 2}]]
foreach column {0 1 2 3} channel [list $channel_a $channel_b $channel_d $channel_c] {
    lappend wide_centres [expr {[lindex $column_x $column] + $column_width + $channel / 2}]
}
foreach centre $wide_centres {
    set gap [expr {round(($centre - $core_llx - $strap_offset - $strap_width / 2) / $gap_pitch) - 1}]
    set wide_offset [expr {$strap_offset + $strap_width / 2 + (2 * $gap + 1) * $strap_pitch / 4 - $wide_strap_width / 2}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $wide_strap_width -pitch $wide_strap_pitch -offset $wide_offset \
        -spacing [expr {$gap_pitch - $wide_strap_width}] -number_of_straps 1 -extend_to_boundary
}

# Edge strip straps
# The narrow pairs are wider than an edge strip, so a strip may lie under a strap of one net only, or
# of none. Each missing net gets a narrow strap of its own there, kept three widths from every other
# strap centre, since the grid drops a strap that stands closer, and as far from the die edge as the
# strip allows, since one beside the west edge was cut short at the north band.
set core_urx [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set die_urx [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach {strip_left strip_right} [list $core_llx [lindex $column_x 0] \
        [expr {[lindex $column_x end] + $column_width}] $core_urx] {
    set centres {}
    set missing {}
    foreach net_name {VDD VSS} net_start [list $strap_offset [expr {$strap_offset + $gap_pitch}]] {
        set covered 0
        for {set x [expr {$core_llx + $net_start}]} {$x < $core_urx} {set x [expr {$x + $strap_pitch}]} {
            if {$x - $strap_width / 2 < $strip_right && $x + $strap_width / 2 > $strip_left} {
                set covered 1
                lappend centres $x
            }
        }
        if {!$covered} { lappend missing $net_name }
    }
    foreach net_name $missing {
        set best ""
        for {set x [expr {$strip_left + $strap_width}]} {$x <= $strip_right - $strap_width} {set x [expr {$x + 0.1}]} {
            set clear 1
            foreach other $centres {
                if {abs($x - $other) < 3 * $strap_width} { set clear 0 }
            }
            if {!$clear} continue
            set room [expr {min($x, $die_urx - $x)}]
            if {$best eq "" || $room > $best_room} {
                set best $x
                set best_room $room
            }
        }
        if {$best eq ""} {
            error "pdn: no room for a $net_name strap in the edge strip from $strip_left to $strip_right um"
        }
        lappend centres $best
        add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $wide_strap_pitch \
            -offset [expr {$best - $core_llx}] -number_of_straps 1 -nets $net_name -extend_to_boundary
    }
}

# Reach both supply zones of the match list
# The small macro keeps its periphery and array supply bars in two zones of its 64 um width, which one
# pitch of core straps cannot both reach. Narrow core straps of alternate nets run over both zones.
set list_box [$match_list getBBox]
set list_left [expr {[$list_box xMin] / double($dbu)}]
set list_right [expr {[$list_box xMax] / double($dbu)}]
set core_straps {}
for {set x [expr {$core_llx + $strap_offset}]} {$x < $core_urx} {set x [expr {$x + $strap_pitch}]} {
    lappend core_straps VDD $x VSS [expr {$x + $gap_pitch}]
}
set net_name VDD
for {set x [expr {$list_left + $list_strap_offset}]} {$x + $strap_width <= $list_right} {set x [expr {$x + $list_strap_pitch / 2}]} {
    set covered 0
    foreach {other other_x} $core_straps {
        if {abs($other_x - $x) < 2 * $strap_width} {
            if {$other ne $net_name} {
                error "pdn: the $net_name strap over the match list at $x um meets a $other strap at $other_x um"
            }
            set covered 1
        }
    }
    if {!$covered} {
        add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $wide_strap_pitch \
            -offset [expr {$x - $core_llx}] -number_of_straps 1 -nets $net_name
    }
    set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grids
# The turned macros carry their supply bars on Metal4, east to west, under the TopMetal1 straps. Metal5
# straps over each macro tie the TopMetal1 straps together. They stay off the channels, where they would
# block the via stacks from the rails.
foreach {grid cell} [list line_store $line_macro match_list $list_macro] {
    define_pdn_grid -name $grid -macro -cells $cell -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
        -spacing [expr {$metal5_pitch / 2 - $metal5_width}]
    add_pdn_connect -grid $grid -layers {Metal4 TopMetal1}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen -dont_add_pins

# Supply pins
# Only the end segments of the wide straps become pins, on both edges.
set die [$block getDieArea]
set top_layer [[$block getTech] findLayer TopMetal1]
set pin_length [expr {round($supply_pin_length * $dbu)}]
set wide [expr {round($wide_strap_width * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top_layer || [$box getDX] != $wide} continue
            if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
            foreach {y1 y2} [list [$die yMin] [expr {[$die yMin] + $pin_length}] [expr {[$die yMax] - $pin_length}] [$die yMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top_layer [$box xMin] $y1 [$box xMax] $y2
                $pin setPlacementStatus FIRM
            }
            incr count
        }
    }
    if {$count != $wide_strap_count} {
        error "pdn: $net_name has $count wide straps at both edges, expected $wide_strap_count"
    }
}

# Check that every shape is joined
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
