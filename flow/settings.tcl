# Flow settings

# Kit views
# The flow reads the platform's copies of the kit's views, which sign-off reads too.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set line_macro RM_IHPSG13_1P_2048x64_c2_bm_bist
set list_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_lefs [list $platform_dir/lef/$line_macro.lef $platform_dir/lef/$list_macro.lef]
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $platform_dir/lib/${line_macro}_slow_1p08V_125C.lib \
               $platform_dir/lib/${list_macro}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $platform_dir/lib/${line_macro}_fast_1p32V_m55C.lib \
               $platform_dir/lib/${list_macro}_fast_1p32V_m55C.lib]]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl*}

# Floorplan
# Regions are listed west to east with their widths in microns. The die is as wide as the regions and
# the five macro columns together, and two thirds as tall.
# The core margin is a whole number of both track pitches, 0.48 and 0.42 um.
set core_space 3.36
set west_strip 20.0
set channel_a 287.0
set channel_b 125.0
set channel_d 160.0
set channel_c 100.0
set east_strip 20.0
set stack_gap 1.26
set pin_halo 20.0
set back_halo 2.0
set macro_orient_east R90
set macro_orient_west R270

# Routing layers
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set pin_hor_layer Metal3
set pin_ver_layer Metal2

# Power grid
# TopMetal1 straps of both nets repeat about every 75 um. Five wide pairs, one over each logic channel
# and one over the first column, carry the supply pins.
set rail_width 0.44
set strap_width 2.2
set strap_pitch_target 75.0
set strap_offset 10.0
set wide_strap_width 10.0
set wide_strap_count 5
set wide_strap_pitch 500.0
set metal5_width 2.0
set metal5_pitch 100.0
set metal5_offset 50.0
set list_strap_pitch 36.0
set list_strap_offset 6.0
set supply_pin_length 10.0

# Placement
set place_density 0.58

# Width of each fence of the frame-store relay, about twice the area of its cells
set relay_fence_width 100.0

# Scan chains
# Chains 0 to 15 shift on core_clk, 16 on ahb_clk and 17 on fs_clk, in this order.
set scan_chains [dict create core_clk 16 ahb_clk 1 fs_clk 1]
set scan_band_height 40.0
# Every scan enable and reset tree net keeps one pin of the fanout limit free, so that an ECO can join a
# spare flop to the nearest leaf.
set fanout_limit 8
set scan_enable_fanout 7
set scan_enable_leaf_cell sg13g2_buf_2
set scan_enable_tree_cell sg13g2_buf_4

# Reset trees
# Each synchronized reset gets a tree like scan_en's. The inner levels drive wires of up to 0.6 pF, and
# in capture mode the reset ports reach data pins through the trees within 10 ns, which no layout stage
# times, so the inner levels take the larger buffer.
set reset_synchronizers {u_clkrst.u_core_reset u_clkrst.u_ahb_reset u_clkrst.u_fs_reset u_clkrst.u_control_reset u_clkrst.u_regs_core_reset}
set reset_tree_fanout 7
set reset_tree_leaf_cell sg13g2_buf_2
set reset_tree_cell sg13g2_buf_8

# Spare cells
# A group holds the gates and the flip-flop of a late fix of a few gates, with its inputs on three tie
# cells of at most seven loads each, and a free tie-high for a fix that needs a 1. Groups sit at the
# centres of tiles small enough that no point of a region is farther than the coverage radius from one,
# which leaves 10 um of the 200 um aim for the legalizer. The estimator, the register file with its
# crossings and the matcher's queue and selector get one group more for every 150 of their flip-flops.
# The flip-flop is the narrow scan flop, which fits the 20 um edge strips.
set spare_prefix spare_
set spare_cells {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2 sg13g2_mux2_1
    a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf sg13g2_buf_2 flop sg13g2_sdfrbpq_1 high sg13g2_tiehi}
set spare_tie_cell sg13g2_tielo
set spare_ties 3
set spare_radius 190.0
set spare_control_units {u_est.* u_regs.* u_match.u_queue* u_match.u_select*}
set spare_control_flops 150
set revision_pattern u_regs.u_ahb.u_revision.*

# Spare clock taps
# A spare flop must find a free pin of every gated tree with a flop within the reach, in its region. The
# clock tree stage puts a tap, a buffer with an open output, beside a spare flop that has none.
set spare_clock_reach 200.0
set spare_clock_tap_cell sg13g2_buf_2

# Clock trees
# Liberty's fanout limit of 8 binds clock nets too, so no leaf cluster holds more than 8 sinks. The skew
# bound keeps the tree builder from spending skew on data paths. The tree builder spaces its buffers
# itself, since a fixed distance strings a buffer every few rows across the die.
set cts_cluster_size 8
set cts_max_skew 0.25
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set line_macro_clock_pin A_CLK
set line_macro_output_pins A_DOUT*

# Line macro clock branches
# A macro's branch starts from a tree net clocked at least this long before the macro's earliest capture
# flop, which leaves room for the branch buffers, and its wire is reckoned at 0.3 ns a millimetre at the
# slow corner. A macro that still comes out late is hung again with a larger lead. The branch buffers are
# the largest, since each drives up to 2.4 mm of trunk or a macro's clock pin. The flops of a tree with
# line macros start behind three small buffers, so the branches start ahead of them. The tree builder does
# not take the delay off the gate's clock: the line store's flops come about 0.76 ns after the other trees'
# at the slow corner, and hold repair pads the paths into them. The line store's read paths set the
# slow-corner setup, and the lead of 0.7 ns gives them 0.1 ns more than release 5.0's 0.6 ns.
set macro_branch_lead 0.7
set macro_branch_buffer sg13g2_buf_16
set macro_tree_delay {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2}
set macro_branch_step 0.3
set macro_branch_delay 0.0003
set macro_branch_rounds 3

# Chain ends
# Sign-off holds port registers within 0.5 ns of their tree's mean arrival. The bound leaves room for the
# repair and the routed wires, and a flop that replaces an end must lie within half of it.
set scan_end_skew 0.3

# Timing repair after the tree
# The estimates before routing read wire-heavy paths, such as the resampler's bank select, about half
# a nanosecond better than the extracted routes at the slow corner, so setup keeps that much back. Hold
# repair buffers only the ends below its margin, where the layout tool's hook allows. Sign-off reads
# fast-corner hold up to 18 ps below the route stage's extraction, at the line-store address flops behind
# the macro tree delay, so the margin keeps release 5.0's 0.1305 ns at sign-off.
set setup_margin 0.4
set hold_margin 0.15

# Slow-corner hold
# The block keeps 0.3 ns of hold at the slow corner. The route's ECO stage pads each end under the margin
# with one small buffer. Sign-off reads hold at the strip macros' data pins up to 0.02 ns below the
# stage's own extraction, and one buffer does not always reach the margin, so the margin keeps 0.09 ns
# more, which holds the slow-corner hold of release 5.0.
set slow_hold_margin 0.39
set hold_pad_cell sg13g2_buf_1
set hold_repair_options {}

# Global routing
# Metal2 and Metal3 keep about a third of their tracks for pin access. The layers above are counted
# whole, because channel C carries the read data of six line-store banks upright and needs every
# Metal4 and TopMetal1 track there.
set layer_adjustments {Metal2 0.35 Metal3 0.35 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}

# Detailed routing
# The router cures most antenna violations itself. Diodes then go in with a fifth of the ratio kept
# back, in at most three rounds, each of which reroutes around the new cells.
set antenna_rounds 3
set antenna_ratio_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

# Extraction corners
# The routes are timed as sign-off times them: cut resistances in ohms from the kit's process data, and
# the nominal capacitance scaled up at the slow corner and down at the fast one.
set cut_resistance [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
set capacitance_scale [dict create slow 1.12 fast 0.88]

# Setup repair on the extracted routes
# The margin keeps the slow-corner setup slack of release 2.0 on every path. At 0.05 ns it left the
# resampler's bank select, whose long wires the estimates read short, at 0.64 ns, and at 0.8 ns the
# resampler's output stage read 0.96 ns at sign-off. At 1.2 ns the line store's read paths read
# 1.219 ns at sign-off in trial C of run 32, below release 5.0's 1.234 ns.
set route_setup_margin 1.25

# Floorplan checks
set region_utilization_max 0.60
set scan_length_spread_max 1

# Layout tool hooks
# A hook file can add the layout tool's own options to the commands above.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
