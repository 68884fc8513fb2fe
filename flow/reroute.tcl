# Wires of changed cells

# Add the signal nets of each cell to a dict of nets by name
proc add_cell_nets {nets insts} {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Destroy the wires of each net in a dict of nets by name
proc strip_wires {nets} {
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Repair antennas, fill the empty sites and count the router's markers
# Each round adds diodes beside the gates and reroutes around them, so a few rounds cost little next to
# the first route. The kit's decap cells break M1.b beside routed wires, so only plain fill cells go in.
proc finish_route {stage route_args drc_report} {
    global antenna_rounds antenna_ratio_margin fill_cells
    set antenna_round 0
    while {[check_antennas] > 0 && $antenna_round < $antenna_rounds} {
        incr antenna_round
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_ratio_margin
        global_connect
        detailed_route {*}$route_args
    }
    puts "$stage: [check_antennas] nets break the antenna rules after $antenna_round rounds of repair"

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    foreach net_name {VDD VSS} {
        check_power_grid -net $net_name
    }

    set drc_file [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $drc_file]]
    close $drc_file
    puts "$stage: $markers router violations"
}
