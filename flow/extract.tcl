# Route extraction at both corners

# Set the cut resistances
define_process_corner -ext_model_index 0 typical
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routes and read them for both corners
# Each corner reads a copy of the nominal extraction whose capacitance unit carries the corner's scale.
proc extract_routes {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    foreach corner {slow fast} {
        set scaled [file rootname $spef]_$corner.spef
        set source [open $spef]
        set target [open $scaled w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
                puts $target "*C_UNIT [dict get $::capacitance_scale $corner] PF"
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $scaled
    }
}
