# Trial metal-only revision

# Revision byte 0x52
# Bits 0 and 1 swap the loads of their tie cells.
set high [[[find_inst {u_regs.u_ahb.u_revision.g_bit[0].g_tie.u_cell}] findITerm L_HI] getNet]
set low [[[find_inst {u_regs.u_ahb.u_revision.g_bit[1].g_tie.u_cell}] findITerm L_LO] getNet]
lassign [only_load $high] bit0_inst bit0_pin
lassign [only_load $low] bit1_inst bit1_pin
rewire $bit0_inst $bit0_pin $low "revision bit 0 reads 0"
rewire $bit1_inst $bit1_pin $high "revision bit 1 reads 1"

# A sticky copy of the AHB-side lock on the AHB reset tree
set sibling {u_regs.u_ahb.ctrl_keystone_lock$_DFFE_PN0P_}
set lock [[[find_inst $sibling] findITerm Q] getNet]
set ahb [take_spares [inst_centre [find_inst $sibling]] {flop mux2 buf} "lock copy"]
load_flop $ahb "lock copy" [list $lock "loads while the lock is set"] [list $lock "takes the lock"] trial_lock_seen
join_flop [dict get $ahb flop] $sibling ahb_clk tree "lock copy" [dict get $ahb buf]

# A copy of a flop on the first clock tap
# The tap's group takes the flop, clocked, reset and stitched as the nearest flop of the tap's tree.
set tap ""
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}\\d+)_clock_\\d+\$" [$inst getName] -> group]} {
        set tap $inst
        break
    }
}
if {$tap eq ""} {
    error "eco: the layout has no spare clock tap"
}
set here [inst_centre [dict get $spare_groups $group flop]]
set tap_sibling ""
foreach net [tree_nets [[$tap findITerm A] getNet]] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop $inst] && ![string match ${spare_prefix}* [$inst getName]] &&
            ($tap_sibling eq "" || [distance $here [inst_centre $inst]] < [distance $here [inst_centre $tap_sibling]])} {
            set tap_sibling $inst
        }
    }
}
lassign [chain_of $tap_sibling] chain tap_clock length
set copied [[$tap_sibling findITerm Q] getNet]
set reset_tree [expr {[constant_of [[$tap_sibling findITerm RESET_B] getNet]] eq ""}]
set core [take_spares $here [expr {$reset_tree ? {flop mux2 buf} : {flop mux2 high buf}}] "tap copy"]
if {[dict get $core group] ne $group} {
    error "eco: the tap copy took group [dict get $core group], not the tap's group $group"
}
set reset [expr {$reset_tree ? "tree" : [dict get $core high]}]
load_flop $core "tap copy" [list $copied "loads while the flop is set"] [list $copied "takes the flop"] trial_flop_seen
join_flop [dict get $core flop] [$tap_sibling getName] $tap_clock $reset "tap copy" [dict get $core buf]
