# Floorplan of sgc_top

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/setup.tcl
set out_dir $::env(OUT_DIR)

# Die, core and rows
# Turned macros are as wide as the master is tall, and each column holds three of them.
set db [ord::get_db]
set line_master [$db findMaster $line_macro]
set master_dbu [[$db getTech] getDbUnitsPerMicron]
set column_width [expr {[$line_master getHeight] / double($master_dbu)}]
set slot_height [expr {[$line_master getWidth] / double($master_dbu)}]
set die_width [expr {ceil(50 * (2 * $core_space + $west_strip + 5 * $column_width + $channel_a + $channel_b + $channel_d + $channel_c + $east_strip)) / 50.0}]
set die_height [expr {round(100 * $die_width / 1.5) / 100.0}]
set die_width [expr {1.5 * $die_height}]
set core_box [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Find the memories by master and path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set line_banks {}
set strip_banks {}
set match_lists {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set index [lindex [regexp -all -inline {\[([0-9]+)\\?\]} $name] end]
    if {$master eq $list_macro} {
        lappend match_lists [list 0 $inst]
    } elseif {$master eq $line_macro && [string match *u_lstore* $name]} {
        lappend line_banks [list $index $inst]
    } elseif {$master eq $line_macro && [string match *u_match* $name]} {
        lappend strip_banks [list $index $inst]
    }
}
if {[llength $line_banks] != 12 || [llength $strip_banks] != 2 || [llength $match_lists] != 1} {
    error "floorplan: found [llength $line_banks] line-store banks, [llength $strip_banks] strip banks and [llength $match_lists] match lists, expected 12, 2 and 1"
}
set line_banks [lmap pair [lsort -integer -index 0 $line_banks] {lindex $pair 1}]
set strip_banks [lmap pair [lsort -integer -index 0 $strip_banks] {lindex $pair 1}]
set match_list [lindex $match_lists 0 1]

# Column and slot origins
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set column_x [list [expr {$core_llx + $west_strip}]]
foreach channel [list $channel_a $channel_b $channel_d $channel_c] {
    lappend column_x [expr {[lindex $column_x end] + $column_width + $channel}]
}
set east_room [expr {$core_urx - [lindex $column_x end] - $column_width}]
set slot_y [lmap slot {0 1 2} {expr {$core_lly + $slot * ($slot_height + $stack_gap)}}]
set north_band [expr {$core_ury - [lindex $slot_y 2] - $slot_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, east strip %.2f um, north band %.2f um" \
    $die_width $die_height [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $east_room $north_band]
if {$east_room < 10.0 || $north_band < 10.0} {
    error "floorplan: the columns do not fit the core"
}

# Column contents and pin sides, west to east
set columns [list \
    [list [lindex $strip_banks 0] [lindex $strip_banks 1] $match_list] east \
    [lrange $line_banks 0 2] east \
    [lrange $line_banks 3 5] west \
    [lrange $line_banks 6 8] east \
    [lrange $line_banks 9 11] west]

# Place and fix the memories
set macro_sides {}
set column 0
foreach {members side} $columns {
    set x [lindex $column_x $column]
    set orient [expr {$side eq "east" ? $macro_orient_east : $macro_orient_west}]
    foreach inst $members y $slot_y {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend macro_sides $inst $side
    }
    incr column
}

# Check that every pin edge faces its channel
foreach {inst side} $macro_sides {
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set found [expr {[tcl::mathfunc::min {*}$pin_x] > $middle ? "east" : ([tcl::mathfunc::max {*}$pin_x] < $middle ? "west" : "both")}]
    if {$found ne $side} {
        error "floorplan: [$inst getName] has its pins on the $found side, expected $side"
    }
}

# Keep rows off every macro edge
cut_rows -halo_width_x $back_halo -halo_width_y $back_halo

# Keep cells off the pin edges
# A hard blockage as wide as the halo runs the height of the macro on its pin side, so that pin access
# and the first buffers of each bank keep their room.
foreach {inst side} $macro_sides {
    set box [$inst getBBox]
    set halo [expr {round($pin_halo * $dbu)}]
    if {$side eq "east"} {
        odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
    } else {
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
    }
}

# Swap in scan flops before the grid
source [file dirname [info script]]/scan.tcl

# Build the power grid and place the pins
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl

# Write the floorplan
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
