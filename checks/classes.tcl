# Cell classes of a routed layout

proc fail {message} {
    puts "CLASSES FAIL $message"
    exit 1
}

foreach name {CLASSES_DEF CLASSES_PLACED_DEF CLASSES_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set def_file $::env(CLASSES_DEF)
set placed_def $::env(CLASSES_PLACED_DEF)
set report_file $::env(CLASSES_REPORT)
foreach file [list $def_file $placed_def] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

source flow/settings.tcl

if {[catch {

# Read the layout with the typical corner
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro [list $line_macro $list_macro] {
    read_liberty $platform_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {[catch {read_def $def_file} message]} {
    error "$def_file could not be read ($message, see the log)"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "classes: read $def_file"

# Collect the buffers of the placed layout
# Buffer trees planned before placement and setup repair both name their cells rebuffer*, so the placed
# layout of the same run tells them apart.
set placed_buffers [dict create]
set channel [open $placed_def]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(rebuffer\d+)\s} $line -> name]} {
        dict set placed_buffers $name 1
    }
}
close $channel
if {!$in_components} {
    error "$placed_def holds no components"
}
puts "classes: [dict size $placed_buffers] rebuffer cells in $placed_def"

# Classes in table order, with the rule shown beside each
set classes {
    logic         "synthesised logic"          "_N_, hierarchical names"
    scan_flop     "scan flops"                 "sg13g2_sdf*"
    flop          "other flops and latches"    "sg13g2_df*, sg13g2_dl\[hl\]*"
    clock_gate    "clock gates"                "sg13g2_*lgcp*"
    clock_tree    "clock tree"                 "clkbuf_*"
    clock_branch  "line macro clock branches"  "line_macro_clock_*"
    tree_delay    "line macro tree delays"     "line_macro_tree_delay_*, clones"
    hold          "hold buffers"               "holdN"
    hold_pad      "slow-corner hold pads"      "hold_pad_N"
    setup         "setup repair buffers"       "rebufferN after placement, splitN"
    setup_logic   "setup repair logic"         "remapN, cloneN"
    design        "design repair buffers"      "load_slewN, max_capN, fanoutN, wireN"
    placement     "design repair trees"        "rebufferN of the placed layout"
    input_port    "input port buffers"         "inputN"
    output_port   "output port buffers"        "outputN"
    scan_tree     "scan enable and ports"      "scan_enable_tree_*, scan_in_buffer_*, scan_out_buffer_*"
    reset_tree    "reset trees"                "*_reset_tree_*"
    antenna       "antenna diodes"             "sg13g2_antenna*"
    tie           "tie cells"                  "sg13g2_tie*"
    spare         "spare cells"                "spare_*"
    revision      "revision tie cells"         "u_regs.u_ahb.u_revision.*"
    unclassified  "unclassified"               "-"
}

proc classify {name master} {
    set leaf [lindex [split $name .] end]
    if {[string match $::spare_prefix* $name]} {
        return spare
    }
    if {[string match $::revision_pattern $name]} {
        return revision
    }
    switch -glob -- $master {
        sg13g2_antenna* {return antenna}
        sg13g2_tie* {return tie}
        sg13g2_*lgcp* {return clock_gate}
        sg13g2_sdf* {return scan_flop}
        sg13g2_df* - sg13g2_dlh* - sg13g2_dll* {return flop}
    }
    switch -regexp -- $leaf {
        {^clkbuf_} {return clock_tree}
        {^line_macro_clock_(head|buffer)_\d+$} {return clock_branch}
        {^(clone_\d+_)?line_macro_tree_delay_\d+_\d+$} {return tree_delay}
        {^hold_pad_\d+$} {return hold_pad}
        {^hold\d+$} {return hold}
        {^rebuffer\d+$} {return [expr {[dict exists $::placed_buffers $name] ? "placement" : "setup"}]}
        {^split\d+$} {return setup}
        {^(remap|clone)\d+$} {return setup_logic}
        {^(load_slew|max_cap|fanout|wire)\d+$} {return design}
        {^input\d+$} {return input_port}
        {^output\d+$} {return output_port}
        {^scan_enable_tree_\d+_\d+$} - {^scan_in_buffer_\d+$} - {^scan_out_buffer_\d+$} {return scan_tree}
        {^[a-z_]+_reset_tree_\d+_\d+$} {return reset_tree}
        {^_\d+_$} {return logic}
    }
    if {[string first . $name] >= 0} {
        return logic
    }
    return unclassified
}

# Sort every cell into its class
set count [dict create]
set area [dict create]
set leakage [dict create]
foreach {key label rule} $classes {
    dict set count $key 0
    dict set area $key 0.0
    dict set leakage $key 0.0
}
foreach key {fill sram} {
    dict set count $key 0
    dict set area $key 0.0
    dict set leakage $key 0.0
}
set class_of [dict create]
set unclassified_prefixes [dict create]
set macros {}
set buffer_masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isFiller] || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} {
        set key fill
    } elseif {[$master isBlock]} {
        set key sram
        lappend macros $inst
    } else {
        set key [classify $name $master_name]
        if {$key eq "unclassified"} {
            regsub -all {\d+} [lindex [split $name .] end] N prefix
            dict incr unclassified_prefixes "$prefix ($master_name)"
        }
    }
    dict set class_of $name $key
    dict incr count $key
    dict set area $key [expr {[dict get $area $key] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $buffer_masters $master_name]} {
        set cell [get_lib_cells -quiet */$master_name]
        if {$cell eq ""} {
            if {$key ne "fill"} {
                error "$master_name has no typical Liberty cell"
            }
            dict set buffer_masters $master_name 0
        } else {
            dict set buffer_masters $master_name [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        }
    }
}
set cells 0
set cell_area 0.0
foreach {key label rule} $classes {
    incr cells [dict get $count $key]
    set cell_area [expr {$cell_area + [dict get $area $key]}]
}
if {$cells == 0} {
    error "$def_file holds no standard cells"
}
puts "classes: $cells standard cells, [dict get $count fill] fill cells, [llength $macros] macros"

# Add up leakage at the typical corner
# Every pin is taken at half duty, which spares the activity propagation of a full power report. The
# global activity needs a clock, although leakage does not depend on it.
create_clock -name leakage -period 10
set_power_activity -global -activity 0.1 -duty 0.5
set scene [sta::cmd_scene]
set found 0
foreach cell [get_cells *] {
    set key [dict get $class_of [[sta::sta_to_db_inst $cell] getName]]
    if {$key eq "fill"} continue
    set power [lindex [sta::instance_power $cell $scene] 2]
    dict set leakage $key [expr {[dict get $leakage $key] + $power}]
    incr found
}
if {$found != $cells + [llength $macros]} {
    error "leakage found for $found of [expr {$cells + [llength $macros]}] cells"
}
puts "classes: leakage added up"

# Find the buffers on SRAM nets
set sram_buffers [dict create output {} input {}]
set sram_nets [dict create output {} input {}]
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set side [expr {[string match $line_macro_output_pins [[$iterm getMTerm] getName]] ? "output" : "input"}]
        dict set sram_nets $side [$net getName] 1
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[dict get $buffer_masters [[$inst getMaster] getName]]} {
                dict set sram_buffers $side [$inst getName] 1
            }
        }
    }
}

# Measure the routed wire by net
# The per-net messages of the wire length report would fill the log.
suppress_message GRT 239
suppress_message GRT 240
set clock_nets [dict create]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set wire_file [file rootname $report_file]_wires.csv
report_wire_length -net * -detailed_route -file $wire_file
set wire [dict create signal 0.0 clock 0.0]
set channel [open $wire_file]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] tool name length
    set kind [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
    dict set wire $kind [expr {[dict get $wire $kind] + $length}]
}
close $channel
if {[dict get $wire signal] == 0} {
    error "$def_file holds no routed signal wire"
}
puts "classes: wire measured, $unrouted nets with pins but no wire"

# Write the table
set output [open $report_file w]
puts $output "Cell classes of $def_file, placed layout $placed_def"
puts $output ""
set row "%-28s %-40s %8s %12s %12s"
puts $output [format $row class rule cells "area um2" "leakage uW"]
foreach {key label rule} $classes {
    puts $output [format "%-28s %-40s %8d %12.1f %12.3f" $label $rule [dict get $count $key] [dict get $area $key] \
        [expr {1e6 * [dict get $leakage $key]}]]
}
if {[dict size $unclassified_prefixes]} {
    dict for {prefix number} $unclassified_prefixes {
        puts $output [format "    unclassified %s: %d" $prefix $number]
    }
}
set cell_leakage 0.0
foreach {key label rule} $classes {
    set cell_leakage [expr {$cell_leakage + [dict get $leakage $key]}]
}
puts $output [format "%-28s %-40s %8d %12.1f %12.3f" "standard cells" "all classes above" $cells $cell_area [expr {1e6 * $cell_leakage}]]
puts $output [format "%-28s %-40s %8d %12.1f %12.3f" "SRAM macros" "RM_IHPSG13_*" [llength $macros] [dict get $area sram] \
    [expr {1e6 * [dict get $leakage sram]}]]
puts $output [format "%-28s %-40s %8d %12.1f" "fill, not counted" "sg13g2_fill_*, sg13g2_decap_*" [dict get $count fill] [dict get $area fill]]
puts $output [format "%-28s %-40s %8s %12s %12.3f" "leakage total" "standard cells and SRAM macros" "" "" \
    [expr {1e6 * ($cell_leakage + [dict get $leakage sram])}]]

# Write the buffers on SRAM nets
puts $output ""
puts $output [format "%-28s %8s %8s %14s  %s" "buffers on SRAM nets" nets buffers "design repair" "by class"]
foreach side {output input} {
    set by_class [dict create]
    foreach name [dict keys [dict get $sram_buffers $side]] {
        dict incr by_class [dict get $class_of $name]
    }
    set repair 0
    foreach key {design placement} {
        if {[dict exists $by_class $key]} {
            incr repair [dict get $by_class $key]
        }
    }
    set breakdown {}
    foreach {key label rule} $classes {
        if {[dict exists $by_class $key]} {
            lappend breakdown "$label [dict get $by_class $key]"
        }
    }
    set label [expr {$side eq "output" ? "SRAM output ($line_macro_output_pins)" : "SRAM input"}]
    puts $output [format "%-28s %8d %8d %14d  %s" $label [dict size [dict get $sram_nets $side]] \
        [dict size [dict get $sram_buffers $side]] $repair [join $breakdown {, }]]
}

# Write the wire length
puts $output ""
puts $output [format "%-28s %12.1f" "signal wire um" [dict get $wire signal]]
puts $output [format "%-28s %12.1f" "clock wire um" [dict get $wire clock]]
puts $output [format "%-28s %12d" "unrouted nets" $unrouted]
close $output

} message]} {
    fail $message
}
puts "CLASSES REPORT $report_file, [dict get $count unclassified] cells unclassified"
