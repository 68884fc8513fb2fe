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
