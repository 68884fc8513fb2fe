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
# Five pairs run midway between narrow pairs and out to the north and south edges. The first pair
# stands clear of the match list, whose own straps would cut it.
set wide_pitch [expr {$strap_pitch * 10}]
set wide_offset [expr {$strap_offset + ($wide_strap_first + 0.25) * $strap_pitch + $strap_width / 2 - $wide_strap_width / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $wide_strap_width -pitch $wide_pitch -offset $wide_offset \
    -spacing [expr {$strap_pitch / 2 - $wide_strap_width}] -number_of_straps $wide_strap_count -extend_to_boundary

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

# Reach both supply zones of the match list
# The small macro keeps its periphery and array supply bars in two zones of its 64 um width, which one
# pitch of core straps cannot both reach. Its own TopMetal1 straps replace the core's over it.
add_pdn_stripe -grid match_list -layer TopMetal1 -width $strap_width -pitch $list_strap_pitch -offset $list_strap_offset \
    -spacing [expr {$list_strap_pitch / 2 - $strap_width}] -starts_with POWER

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
