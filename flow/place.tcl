# Global placement of sgc_top

source [file dirname [info script]]/settings.tcl
set out_dir $::env(OUT_DIR)
set start_db $out_dir/floorplan.odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Buffer every port and plan trees for the wide nets
buffer_ports -inputs -outputs
repair_design -pre_placement

# Find the regions from the placed macros
set block [ord::get_db_block]
source [file dirname [info script]]/regions.tcl
lassign [macro_columns $block] macros columns
set region_boxes [floorplan_regions [$block getCoreArea] $macros $columns $list_macro]
lassign [dict get $region_boxes north_band] north_llx north_lly north_urx north_ury
set dbu [$block getDbUnitsPerMicron]

# Fence the frame-store relay's two ranks
# The relay crosses the die from the west ports to the east ports. Its ranks stand at a third and two
# thirds of the die in the north band, so that the wire from the west ports gives the first rank its
# hold and each rank keeps a compact clock tree.
set die_width [[$block getDieArea] dx]
set fence_half [expr {round($relay_fence_width * $dbu / 2)}]
set fence_margin [expr {round(5 * $dbu)}]
foreach {rank third patterns} {
    relay_stage 1 {u_fsbus.stage_* u_fsbus.u_stage_gate.*}
    relay_output 2 {u_fsbus.fs_out_* u_fsbus.u_output_gate.*}
} {
    set centre [expr {$third * $die_width / 3}]
    set region [odb::dbRegion_create $block $rank]
    odb::dbBox_create $region [expr {$centre - $fence_half}] [expr {$north_lly + $fence_margin}] \
        [expr {$centre + $fence_half}] [expr {$north_ury - $fence_margin}]
    set group [odb::dbGroup_create $region $rank]
    set members 0
    foreach pattern $patterns {
        foreach inst [get_cells -quiet $pattern] {
            $group addInst [$block findInst [get_full_name $inst]]
            incr members
        }
    }
    puts "place: $rank fence of $members cells at x [expr {$centre / double($dbu)}] um"
}

# Keep the edge strips empty below the north band
# Each strip lies beside the die edge under one strap of each net, which the macros cut off from every
# other strap, so its cells draw their current down that strap from the north band alone. The
# blockages last through global placement, and the spares and repair buffers may still stand there.
set strip_blockages {}
foreach strip {west_strip east_strip} {
    lassign [dict get $region_boxes $strip] strip_llx strip_lly strip_urx strip_ury
    lappend strip_blockages [odb::dbBlockage_create $block $strip_llx $strip_lly $strip_urx $strip_ury]
}

# Spread the cells
# The port buffers are kept through it, since the placer's timing repair took out the buffer of
# fs_in_valid, and every port must meet a buffer first. Stitching rewires the scan port buffers after it.
set_dont_touch [get_cells -quiet {input* output*}]
global_placement -timing_driven -density $place_density
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}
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
