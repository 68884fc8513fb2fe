# Reset trees

# Plant a tree for each synchronized reset
# Synthesis and design repair leave each reset as buffers strung after the placement, which reached 56
# deep on the core reset, so each gets a planned tree as scan_en does. The tree starts at the output of the
# synchronizer's test bypass and stops at the first pin that is not a buffer's. Timing repair after the
# clock tree strung the planned buffers back into chains, so the trees are kept from repair.
source [file dirname [info script]]/buffer_tree.tcl
set block [ord::get_db_block]
foreach sync $reset_synchronizers {
    set bypass [$block findInst $sync.u_bypass]
    if {$bypass eq "NULL"} {
        error "resets: no test bypass $sync.u_bypass"
    }
    set root [[$bypass findITerm X] getNet]
    lassign [take_out_tree $root resets 0] sinks old_count
    regsub {^u_} [lindex [split $sync .] end] {} prefix
    lassign [plant_tree $root $sinks $prefix $reset_tree_leaf_cell $reset_tree_cell $reset_tree_fanout 1] buffers levels
    puts "resets: $sync reaches [llength $sinks] pins through $buffers buffers on $levels levels, $old_count earlier buffers removed"
}
