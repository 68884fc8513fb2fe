# Hand-off view sessions

source [file dirname [info script]]/settings.tcl

# Typical corner
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/${line_macro}_typ_1p20V_25C.lib \
    $platform_dir/lib/${list_macro}_typ_1p20V_25C.lib]

# Load the LEFs and one corner's Liberty
# Only this corner's Liberty is read. With several corners loaded, the timer mixes their clock arrivals.
proc read_view_libraries {corner} {
    global tech_lef cell_lef macro_lefs corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}

# Load the hand-off netlist and parasitics at one corner
proc read_view_corner {corner netlist spef} {
    read_view_libraries $corner
    read_verilog $netlist
    link_design sgc_top
    read_spef $spef
}
