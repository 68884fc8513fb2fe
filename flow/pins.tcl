# Pin placement

# Edges by interface
set edge_pins [dict create \
    left [get_ports {vid_in_* fs_in_* core_clk core_rst_n fs_clk fs_rst_n}] \
    right [get_ports {vid_out_* fs_out_*}] \
    top [get_ports {ahb_* scan_* test_mode}]]
set sided 0
dict for {edge ports} $edge_pins {
    set_io_pin_constraint -region $edge:* -pin_names [lmap port $ports {get_name $port}]
    incr sided [llength $ports]
}
if {$sided != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "pins: $sided ports have an edge, the design has [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}

# Keep the pins clear of the corners
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 40
