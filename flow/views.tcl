# Hand-off views of sgc_top

source [file dirname [info script]]/settings.tcl
set view $::env(VIEW)

# Abstract of the routed block
# Every layer in use is blocked over the die, so the chip routes over the block only on TopMetal2.
if {$view eq "lef"} {
    read_db $::env(VIEW_DB)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    exit
}

# Read one corner
# Each corner is written in a session of its own, with only that corner's Liberty and parasitics. With
# several corners loaded, every model would take the slow corner's clock-to-output delays.
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/${line_macro}_typ_1p20V_25C.lib \
    $platform_dir/lib/${list_macro}_typ_1p20V_25C.lib]
foreach lib [dict get $corner_libs $view] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Time the ports against the built tree
# The SDC has no set_driving_cell, since the model would count the board's driver into every input arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "views: %s corner setup WNS %.3f ns, hold WNS %.3f ns" $view [worst_slack -max] [worst_slack -min]]

# Write the timing model
write_timing_model -library_name sgc_top_$view -cell_name sgc_top $::env(VIEW_OUT)
