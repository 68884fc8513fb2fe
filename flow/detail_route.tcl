# Detailed routing of sgc_top

source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set start_db $out_dir/global_route.odb

# Time the ports against the built tree
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Route along the global guides
file delete -force $out_dir/detail_route_drc.rpt
set route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $out_dir/detail_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
write_db $out_dir/detail_route.odb

# Set up extraction at both corners
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/reroute.tcl

# Repair slew, setup and hold on the extracted routes
# A quarter of the slew limit is kept back. The line macros' data inputs need up to 0.9 ns of hold at
# the slow corner, and the routed clock branches take some of it back. Every net of a new, moved or
# resized cell loses its wires and is routed again.
extract_routes $out_dir/detail_route.spef
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 25
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
set changed_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] &&
        [dict get $cells_before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    lappend changed_cells $inst
}
set touched_nets [add_cell_nets [dict create] $changed_cells]
strip_wires $touched_nets
puts "route: slew and hold repair touched [dict size $touched_nets] nets"
global_route -end_incremental
detailed_route {*}$route_args

# Repair antennas, fill and count the markers
finish_route route $route_args $out_dir/detail_route_drc.rpt

# Write the routed design before extraction, which drops the router's patches
write_db $out_dir/routed.odb
write_def $out_dir/routed.def
write_verilog $out_dir/routed.v

# Extract and time at both corners
extract_routes $out_dir/routed.spef
foreach corner {slow fast} {
    puts [format "route: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 > $out_dir/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $out_dir/route_hold.rpt
report_design_area
