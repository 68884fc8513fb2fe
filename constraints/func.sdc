# Functional mode

# Clocks
create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name ahb_clk -period 20.0 [get_ports ahb_clk]
create_clock -name fs_clk -period 8.0 [get_ports fs_clk]

set_clock_uncertainty -setup 0.334 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_clk]
set_clock_uncertainty -setup 0.24 [get_clocks fs_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Hold scan enable and test mode low so that the scan muxes and reset bypasses stay out of functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Video interface
set core_ref [at_mean_arrival core_clk]
set_input_delay {*}$core_ref -max 4.4 [get_ports {vid_in_valid vid_in_sof vid_in_sol vid_in_pair[*] vid_in_luma[*]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {vid_in_valid vid_in_sof vid_in_sol vid_in_pair[*] vid_in_luma[*]}]
set_output_delay {*}$core_ref -max 5.0 [get_ports {vid_out_valid vid_out_sof vid_out_sol vid_out_pair[*]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {vid_out_valid vid_out_sof vid_out_sol vid_out_pair[*]}]

# AHB interface
set ahb_ref [at_mean_arrival ahb_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$ahb_ref -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_ref -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_ref -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_ref -min 0.0 $ahb_outputs

# Frame-store bus
set fs_ref [at_mean_arrival fs_clk]
set_input_delay {*}$fs_ref -max 3.6 [get_ports {fs_in_valid fs_in_data[*]}]
set_input_delay {*}$fs_ref -min 0.0 [get_ports {fs_in_valid fs_in_data[*]}]
set_output_delay {*}$fs_ref -max 3.2 [get_ports {fs_out_valid fs_out_data[*]}]
set_output_delay {*}$fs_ref -min 0.0 [get_ports {fs_out_valid fs_out_data[*]}]

# Scan ports
# Chains 0 to 15 shift on core_clk, chain 16 on ahb_clk and chain 17 on fs_clk. Scan ports carry no
# functional data, so a short budget only keeps the chain ends constrained in this mode.
set_input_delay {*}$core_ref -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_ref -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$core_ref -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_ref -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$ahb_ref -max 2.0 [get_ports {scan_in[16]}]
set_input_delay {*}$ahb_ref -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ahb_ref -max 2.0 [get_ports {scan_out[16]}]
set_output_delay {*}$ahb_ref -min 0.0 [get_ports {scan_out[16]}]
set_input_delay {*}$fs_ref -max 2.0 [get_ports {scan_in[17]}]
set_input_delay {*}$fs_ref -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$fs_ref -max 2.0 [get_ports {scan_out[17]}]
set_output_delay {*}$fs_ref -min 0.0 [get_ports {scan_out[17]}]

# Register crossings
# The AHB slave and the core exchange control by request and acknowledge through two-stage synchronizers,
# and the data words stay held until the acknowledge returns. Bound each crossing path to 10 ns, less than
# one period of either clock, so that the data settles before its synchronized request; hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# Resets
# Each reset port reaches only the flops of its two-stage synchronizers, at their reset pins or, for the
# synchronizers that also assert on a clock edge, at the first stage's data pin. Bound that wire to 5 ns
# and leave its hold unchecked.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n ahb_rst_n fs_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ahb_rst_n fs_rst_n}]

# A data pin is timed only from an arrival, so give each port that reaches one an arrival on the clock
# of that synchronizer. The bound above takes the place of its setup check.
set_input_delay -clock core_clk 0.0 [get_ports {core_rst_n ahb_rst_n}]
set_input_delay -clock fs_clk 0.0 [get_ports fs_rst_n]
