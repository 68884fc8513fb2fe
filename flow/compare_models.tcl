# Timing models against flat timing

source [file dirname [info script]]/view_setup.tcl
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set tolerance_pct 5.0
set tolerance_ns 0.001

# Ports of each interface
set interfaces {
    video_in {vid_in_valid vid_in_sof vid_in_pair[17] vid_in_luma[3]}
    video_out {vid_out_valid vid_out_pair[22]}
    ahb {ahb_hsel ahb_hwdata[9] ahb_hrdata[3] ahb_hreadyout}
    frame_store_in {fs_in_valid fs_in_data[100]}
    frame_store_out {fs_out_valid fs_out_data[131]}
}

# Read the flat netlist, or the model under a wrapper with the same ports
if {$side eq "flat"} {
    read_view_corner $corner $::env(VIEW_NETLIST) $::env(VIEW_SPEF)
} else {
    set channel [open $::env(VIEW_NETLIST)]
    set declarations {}
    while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations $name $line
        }
    }
    close $channel
    set wrapper [file rootname $::env(VIEW_OUT)]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module sgc_top_model ([join [dict keys $declarations] {, }]);"
    puts $channel [join [dict values $declarations] \n]
    puts $channel " sgc_top u_block ([join [lmap name [dict keys $declarations] {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_lef $tech_lef
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)
    read_verilog $wrapper
    link_design sgc_top_model
}
set ::sgc_corner $corner
read_sdc $::env(VIEW_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Find one port's worst path on one side, over every path group
proc worst_path {port direction side} {
    set ends [find_timing_paths -$direction [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no $side path $direction $port"
    }
    lindex [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0
}

# Measure setup and hold of inputs, clock to output of outputs
# An input's setup is the time before the capturing edge by which its data must arrive, and its hold the
# time after the launching edge until which it must stay. Both count from the clock port and include
# the clock's uncertainty. An output's delays are its latest and earliest arrival after the clock port.
set figures [dict create]
dict for {interface ports} $interfaces {
    foreach port $ports {
        if {[get_property [get_ports $port] direction] eq "input"} {
            set setup_end [worst_path $port from max]
            set period [get_property [get_property $setup_end endpoint_clock] period]
            set input_max [get_property [lindex [get_property $setup_end points] 0] arrival]
            set setup [expr {$period - $input_max - [get_property $setup_end slack]}]
            set hold_end [worst_path $port from min]
            set input_min [get_property [lindex [get_property $hold_end points] 0] arrival]
            set hold [expr {$input_min - [get_property $hold_end slack]}]
            dict set figures $port [list $interface setup $setup hold $hold]
        } else {
            set late [get_property [lindex [get_property [worst_path $port to max] points] end] arrival]
            set early [get_property [lindex [get_property [worst_path $port to min] points] end] arrival]
            dict set figures $port [list $interface clock_to_output_max $late clock_to_output_min $early]
        }
    }
}

# Keep the flat figures for the model's session
if {$side eq "flat"} {
    set channel [open $::env(VIEW_OUT) w]
    puts $channel $figures
    close $channel
    dict for {port values} $figures {
        puts "models: $corner flat $port $values"
    }
    exit
}

# Compare the model with flat timing
# A figure passes within 5% of flat timing, or within 1 ps where 5% of the figure is less, since a
# figure near zero, such as a hold of a few picoseconds, is more than 5% off when the model and flat
# timing are a fraction of a picosecond apart. Beyond that, a model that asks more of the chip than flat
# timing does (a longer setup or hold, a later latest or earlier earliest output) is marked pessimistic,
# and one that asks less fails.
set channel [open $::env(VIEW_FLAT)]
set flat [read $channel]
close $channel
set failures 0
set lines {}
dict for {port values} $figures {
    set interface [lindex $values 0]
    foreach {figure model_value} [lrange $values 1 end] {
        set flat_value [dict get [lrange [dict get $flat $port] 1 end] $figure]
        set apart_pct [expr {100.0 * abs($model_value - $flat_value) / max(abs($flat_value), 1e-6)}]
        set more [expr {$figure eq "clock_to_output_min" ? $model_value < $flat_value : $model_value > $flat_value}]
        if {$apart_pct <= $tolerance_pct || abs($model_value - $flat_value) <= $tolerance_ns} {
            set verdict ok
        } elseif {$more} {
            set verdict pessimistic
        } else {
            set verdict FAIL
            incr failures
        }
        lappend lines [format "%-5s %-16s %-16s %-20s %8.4f %8.4f %7.2f%% %s" $corner $interface $port $figure \
            $flat_value $model_value $apart_pct $verdict]
    }
}
puts "models: [format "%-5s %-16s %-16s %-20s %8s %8s %8s" corner interface port figure flat model apart]"
foreach line $lines {
    puts "models: $line"
}
if {$failures > 0} {
    puts "models: FAIL $failures figures of the $corner model ask less of the chip than flat timing, by more than $tolerance_pct% and 1 ps"
    exit 1
}
set channel [open $::env(VIEW_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "models: the $corner model is within $tolerance_pct% or 1 ps of flat timing, or pessimistic, at every port"
