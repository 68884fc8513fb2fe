# Global placement of sgc_top

source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set start_db $out_dir/floorplan.odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Buffer every port and plan trees for the wide nets
buffer_ports -inputs -outputs
repair_design -pre_placement

# Spread the cells
# The port buffers are kept through it, since the placer's timing repair took out the buffer of
# fs_in_valid, and every port must meet a buffer first. Stitching rewires the scan port buffers after it.
set_dont_touch [get_cells -quiet {input* output*}]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_cells -quiet {input* output*}]

# Stitch the scan chains by location and rebuild the scan enable tree
source [file dirname [info script]]/scan_chains.tcl

# Plant the reset trees
source [file dirname [info script]]/reset_trees.tcl

# Add the spare cell groups and place the revision tie cells
# They come after stitching, since no spare flop joins a chain until an ECO uses it.
source [file dirname [info script]]/spares.tcl

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Fix the spares and the revision tie cells where the legalizer put them
set fixed 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] || [string match $revision_pattern [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "place: $fixed spare and revision cells fixed"
check_placement -verbose

# Join the new cells to the supplies
global_connect
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# Fail on an unconstrained endpoint
# A spare flop's clock and inputs are tied, so findings on pins of the spare pattern that a spare tie cell
# drives are left out. Every other finding, and every line that does not read as one, fails the stage.
source [file dirname [info script]]/spare_rules.tcl
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -generated_clocks -loops
}
lassign [untimed_findings $findings] kept spare
puts "place: $spare findings on tied spare pins left out, [llength $kept] others"
if {[llength $kept]} {
    puts [join [lrange $kept 0 19] \n]
    error "place: the constraints leave endpoints, outputs or registers untimed"
}

# Report timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "place: %s corner setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 > $out_dir/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $out_dir/place_hold.rpt
report_design_area

# Write the placed design
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
