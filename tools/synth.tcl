# Synthesis of sgc_top

# Arguments: output folder, engine count, constraints, sources
set out_dir [lindex $argv 0]
set engines [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# Read the slow corner and the technology
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Keep scan flops for the scan swap after the floorplan
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
unset_dont_use sg13g2_slgcp_1

# Keep every register by name and polarity for the equivalence proofs
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Infer register-bank clock gates with the test-enable gate
set_clock_gating -cells sg13g2_slgcp_1

# Keep each unit's ports, so that each unit is proved against its RTL on its own
set_keep_hierarchy -in_place sgc_vin sgc_lstore sgc_cgen sgc_rsmp sgc_match sgc_est sgc_regs sgc_fsbus sgc_clkrst

# Read the design
read_rtl -top sgc_top -parameter N_ENGINES=$engines {*}$sources
link_design sgc_top
read_sdc -read_dir /opt/signoff $sdc

# Keep the revision tie cells, one a bit of ID, so that a metal-only change can alter the revision.
# Their nets are left free, because a dont_touch on a net changes the build of the whole design (3% more
# cells with these eight nets).
set revision_cells [get_cells u_regs/u_ahb.u_revision.*]
if {[llength $revision_cells] != 8} {
    error "revision tie cells: [llength $revision_cells] found, 8 expected"
}
set_dont_touch $revision_cells

# Build and write
synthesize
write_netlist $out_dir/sgc_top_units.v
write_netlist -flat $out_dir/sgc_top.v
write_register_record $out_dir/registers.tsv
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
