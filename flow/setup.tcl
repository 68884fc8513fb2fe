# Design setup

# Technology and cells
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# Netlist or an earlier stage
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_verilog $::env(NETLIST)
    link_design sgc_top
}
read_sdc $::env(SDC)

# Wire parasitics and cell choice
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
