# Hand-off view checks

source [file dirname [info script]]/settings.tcl
set view $::env(CHECK_VIEW)
set view_file $::env(CHECK_FILE)
set failures 0
proc fail {message} {
    puts "views: FAIL $message"
    incr ::failures
}

# Link the routed netlist with the kit's views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design sgc_top
set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
puts "views: the netlist has [dict size $ports] ports and [llength [get_cells *]] instances"
if {[dict size $ports] == 0} {
    fail "$::env(CHECK_NETLIST) has no ports"
}

# Compare pins with the netlist's ports
proc compare_pins {what pins} {
    dict for {name direction} $::ports {
        if {![dict exists $pins $name]} {
            fail "$what has no pin $name"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "$what gives $name as [dict get $pins $name], the netlist as $direction"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $::ports $name]} {
            fail "$what has a pin $name that the netlist lacks"
        }
    }
    puts "views: $what has [dict size $pins] signal pins"
}

# Abstract
if {$view eq "lef"} {
    read_lef $view_file
    set master [[ord::get_db] findMaster sgc_top]
    if {$master eq "NULL"} {
        fail "$view_file has no MACRO sgc_top"
    } else {
        set pins [dict create]
        set supplies {}
        foreach mterm [$master getMTerms] {
            switch [$mterm getSigType] {
                POWER - GROUND { lappend supplies [$mterm getName] }
                default { dict set pins [$mterm getName] [string tolower [$mterm getIoType]] }
            }
        }
        compare_pins $view_file $pins
        if {[$master getType] ne "BLOCK"} {
            fail "$view_file gives sgc_top the class [$master getType]"
        }
        foreach supply {VDD VSS} {
            if {$supply ni $supplies} {
                fail "$view_file has no supply pin $supply"
            }
        }
        puts [format "views: %s is %.2f by %.2f um" $view_file \
            [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    }
}

# Timing model
# Bus pins stand beside their bits, so only the bits are compared.
if {$view eq "lib"} {
    set library_name [file rootname [file tail $view_file]]
    read_liberty $view_file
    set cell [get_lib_cells -quiet $library_name/sgc_top]
    if {$cell eq ""} {
        fail "$view_file has no cell sgc_top in a library $library_name"
    } else {
        set pins [dict create]
        set clocks {}
        foreach pin [get_lib_pins $library_name/sgc_top/*] {
            if {[$pin is_bus]} continue
            dict set pins [get_full_name $pin] [get_property $pin direction]
            if {[get_property $pin is_clock]} {
                lappend clocks [get_full_name $pin]
            }
        }
        compare_pins $view_file $pins
        set driven [dict create]
        foreach arc [concat {*}[get_timing_edges -of_objects $cell]] {
            dict set driven [get_full_name [$arc to]] 1
        }
        dict for {name direction} $ports {
            if {$direction eq "output" && ![dict exists $driven $name]} {
                fail "$view_file has no arc to the output $name"
            }
        }
        if {![llength $clocks]} {
            fail "$view_file marks no pin as a clock"
        }
        puts "views: $view_file has [dict size $driven] pins with arcs, and the clocks [lsort $clocks]"
    }
}

# Parasitics
# Drivers without a load, such as unused macro outputs, have no wires and stay unannotated.
if {$view eq "spef"} {
    read_spef $view_file
    sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set missing 0
    set unloaded 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail "$view_file: the timer reports $name, which the netlist lacks"
            continue
        }
        set loads {}
        if {$net ne ""} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {![llength $loads]} {
            incr unloaded
        } else {
            incr missing
            if {$missing <= 10} {
                fail "$view_file has no parasitics for the loaded net of $name"
            }
        }
    }
    if {$missing > 10} {
        fail "$view_file has no parasitics for $missing loaded nets in all"
    } elseif {$missing == 0} {
        puts "views: $view_file annotates every loaded net ($unloaded drivers have no load and no wires)"
    }
}

# Constraints
# They must stand alone, without sign-off's helpers or a register as a reference. The model's
# constraints must also leave out the board's driving cell.
if {$view in {sdc model_sdc}} {
    set sdc_channel [open $view_file]
    set sdc_text [read $sdc_channel]
    close $sdc_channel
    foreach pattern {/opt/signoff at_mean_arrival mean_clock_arrival -reference_pin} {
        if {[string first $pattern $sdc_text] >= 0} {
            fail "$view_file names $pattern"
        }
    }
    set has_driver [regexp -line {^\s*set_driving_cell} $sdc_text]
    if {$view eq "model_sdc" && $has_driver} {
        fail "$view_file sets a driving cell"
    }
    if {$view eq "sdc" && !$has_driver} {
        fail "$view_file sets no driving cell"
    }
    set ::sgc_corner slow
    read_sdc $view_file
    set clock_names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
    if {![llength $clock_names]} {
        fail "$view_file defines no clock"
    }
    puts "views: $view_file defines the clocks $clock_names"
}

if {$failures > 0} {
    puts "views: $view_file FAILED with $failures faults"
    exit 1
}
puts "views: $view_file passes"
