# Scan shift mode

# Clocks
# The tester shifts every chain at 10 MHz.
create_clock -name core_clk -period 100.0 [get_ports core_clk]
create_clock -name ahb_clk -period 100.0 [get_ports ahb_clk]
create_clock -name fs_clk -period 100.0 [get_ports fs_clk]

set_clock_uncertainty -setup 3.0 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Shift with scan enable and test mode high and every reset released, so that each flop takes its scan
# input and every clock gate is transparent.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {core_rst_n ahb_rst_n fs_rst_n}]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports
set core_ref [at_mean_arrival core_clk]
set ahb_ref [at_mean_arrival ahb_clk]
set fs_ref [at_mean_arrival fs_clk]
set_input_delay {*}$core_ref -max 40.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$core_ref -max 40.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$ahb_ref -max 40.0 [get_ports {scan_in[16]}]
set_input_delay {*}$ahb_ref -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ahb_ref -max 40.0 [get_ports {scan_out[16]}]
set_output_delay {*}$ahb_ref -min 0.0 [get_ports {scan_out[16]}]
set_input_delay {*}$fs_ref -max 40.0 [get_ports {scan_in[17]}]
set_input_delay {*}$fs_ref -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$fs_ref -max 40.0 [get_ports {scan_out[17]}]
set_output_delay {*}$fs_ref -min 0.0 [get_ports {scan_out[17]}]

# Functional ports
# The tester holds the functional inputs and strobes no functional output while the chains shift, so
# these ports get no budget in this mode. Bound their paths to 40 ns, the scan ports' own budget, so
# that none is left untimed.
set functional_inputs [get_ports {vid_in_* fs_in_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {vid_out_* fs_out_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_max_delay 40.0 -from $functional_inputs
set_max_delay 40.0 -to $functional_outputs

# Register crossings
# The clocks stay asynchronous while shifting, and the handshake paths between the AHB slave and the
# core keep the same 10 ns bound as in functional mode, without a hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
