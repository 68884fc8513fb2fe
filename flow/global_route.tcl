# Global routing of sgc_top

source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set start_db $out_dir/cts.odb

# Time the ports against the built tree
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Route on the reduced layer capacities
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $out_dir/global_route_congestion.rpt

# Time the routes at both corners
proc report_slacks {stage} {
    foreach corner {slow fast} {
        puts [format "global_route: %s, %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
estimate_parasitics -global_routing
report_slacks "before repair"

# Repair setup and hold on the routed wires, then update their routes
# Setup is repaired only where it fails. A repair of a layout that meets still resizes and buffers
# thousands of cells, which then take about as many hold buffers and overflow the channels again.
global_route -start_incremental
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_slacks "after repair"
report_checks -path_delay max -corner slow -group_path_count 10 > $out_dir/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $out_dir/global_route_hold.rpt
report_design_area

# Write the routed design
write_guides $out_dir/global_route.guide
write_db $out_dir/global_route.odb
write_def $out_dir/global_route.def
