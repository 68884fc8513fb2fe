# Design setup

# Technology and cells
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Give the SRAMs' output load limit in pF
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14, a figure in farads in a library whose
# unit is 1 pF, so every SRAM read net would count as a capacitance violation and get buffers. Each stage
# reads run-time copies with 0.064 pF, as sign-off reads the limit.
if {[info exists ::env(OUT_DIR)]} {
    set liberty_dir [file join $::env(OUT_DIR) liberty]
} else {
    set liberty_dir [file join [file dirname $start_db] liberty]
}
file mkdir $liberty_dir
foreach corner [dict keys $corner_libs] {
    set libs {}
    foreach lib [dict get $corner_libs $corner] {
        set source [open $lib]
        set text [read $source]
        close $source
        if {[regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064} text] > 0} {
            set lib [file join $liberty_dir [file tail $lib]]
            set partial $lib.[pid]
            set target [open $partial w]
            puts -nonewline $target $text
            close $target
            file rename -force $partial $lib
        }
        lappend libs $lib
    }
    dict set corner_libs $corner $libs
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
