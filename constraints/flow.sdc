# Layout constraints

# Functional mode
source [file join [file dirname [info script]] func.sdc]

# Scan enable
# Bound scan enable as a quasi-static input while the layout is built, so that its tree to every
# domain is buffered and shift paths get hold repair. Each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_ref 0.0 [get_ports scan_en]
set_max_delay 8.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Register crossings
# The layout times each crossing to 4.2 ns of its 10 ns bound, so that route-stage repair, with its
# setup margin, brings them near 3.1 ns. Repair otherwise leaves the wide control selects of the register
# file as strings of the smallest buffers, since they meet the bound with room to spare, and these
# crossings set the shift mode's setup slack.
set_max_delay 4.2 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay 4.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# Test mode
# Capture mode takes each reset from its port past the synchronizer, through the reset tree and into the
# logic that samples the reset as data, within the 10 ns that capture.sdc allows. Leave test mode free
# while the layout is built and give those paths the same bound, so that repair sizes that logic too.
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core_ref 0.0 [get_ports test_mode]
set_max_delay 8.0 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n ahb_rst_n fs_rst_n}] \
    -through [get_pins {u_clkrst.*.u_bypass/A1}]
