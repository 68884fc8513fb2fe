# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a net back through buffers, inverters and clock gates to its port
# Returns the port name and the number of inversions on the way.
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
            set input A
        } elseif {[string match sg13g2_buf_* $master]} {
            set input A
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set input CLK
        } else {
            return [list "cell:$master" $inversions]
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            return [list none $inversions]
        }
    }
    return [list deep $inversions]
}

# Sort the scan flops by clock
# Spare flops stay off the chains until an ECO uses one, and are counted apart.
set clock_of_net [dict create]
set domains [dict create]
set falling {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan: [$inst getName] has no clock"
    }
    set key [$clock_net getName]
    if {![dict exists $clock_of_net $key]} {
        dict set clock_of_net $key [clock_source $clock_net]
    }
    lassign [dict get $clock_of_net $key] clock inversions
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked from $clock, which has no chains"
    }
    dict lappend domains $clock $inst
    if {$inversions % 2} {
        lappend falling $inst
    }
}
puts "scan: [llength $falling] flops on a falling clock edge, $spare_flops spare flops left out"

# Find the first stages of the synchronizers
# They are the first registers of every sgc_sync2, sgc_reset_sync and sgc_reset_sync_clocked instance, found
# from the RTL's instance names, and any flop whose data comes through buffers straight from a flop of another
# clock.
set sync_names {}
foreach file [glob rtl/*.v] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {\m(?:sgc_sync2|sgc_reset_sync|sgc_reset_sync_clocked)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend sync_names $name
    }
}
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach sync $sync_names {
        if {[string match "*.$sync.stage1\$*" $name]} {
            dict set first_stages $name by_name
        }
    }
    set net [[$inst findITerm D] getNet]
    set own [lindex [clock_source [[$inst findITerm CLK] getNet]] 0]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            set other [lindex [clock_source [[$source findITerm CLK] getNet]] 0]
            if {$other ne $own && ![dict exists $first_stages $name]} {
                dict set first_stages $name by_crossing
            }
            break
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
}
set named [llength [lsearch -all [dict values $first_stages] by_name]]
puts "scan: [dict size $first_stages] synchronizer first stages, $named of them by instance name, from [llength $sync_names] synchronizers in the RTL"
if {$named != [llength $sync_names]} {
    error "scan: found $named first stages for [llength $sync_names] synchronizers"
}

# Order each clock's flops along bands of the core
# Bands run east to west and back, and the path is cut into chains of equal length.
proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set band [expr {round($scan_band_height * $dbu)}]
set chains {}
dict for {clock count} $scan_chains {
    set rows [dict create]
    foreach inst [dict get $domains $clock] {
        lassign [flop_center $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set path {}
    set reverse 0
    foreach row [lsort -integer [dict keys $rows]] {
        set ordered [lsort -integer -index 0 [dict get $rows $row]]
        if {$reverse} {
            set ordered [lreverse $ordered]
        }
        foreach pair $ordered {
            lappend path [lindex $pair 1]
        }
        set reverse [expr {!$reverse}]
    }

    # Put falling-edge flops at the head of the path
    # None of them then captures a bit in the same cycle as the rising-edge flop before it.
    set head {}
    set tail {}
    foreach inst $path {
        if {$inst in $falling} {
            lappend head $inst
        } else {
            lappend tail $inst
        }
    }
    if {[llength $head] && $count > 1} {
        error "scan: $clock has [llength $head] falling-edge flops and $count chains; give them a chain of their own"
    }
    set path [concat $head $tail]

    # Cut the path into chains of equal length
    set total [llength $path]
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set end [expr {($i + 1) * $total / $count}]
        set chain [lrange $path $start [expr {$end - 1}]]
        set start $end

        # Keep a synchronizer's first stage off the chain's end
        set last [expr {[llength $chain] - 1}]
        for {set k $last} {$k > 0 && [dict exists $first_stages [[lindex $chain $k] getName]]} {incr k -1} {}
        if {$k != $last} {
            set moved [lindex $chain $k]
            set chain [linsert [lreplace $chain $k $k] end $moved]
        }
        lappend chains [list $clock $chain]
    }
}

# Find the net behind a port's buffer
proc port_inner_net {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* $master] && [llength [$net getITerms]] == 1} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}
proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Stitch the chains to their ports
set index 0
set lengths {}
set report [open $out_dir/scan_chains.txt w]
puts $report "# generated by flow/scan_chains.tcl: chain, clock, length, first flop, last flop"
foreach entry $chains {
    lassign $entry clock chain
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: the design has no scan_in\[$index\] or scan_out\[$index\]"
    }
    if {[$in_port getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $in_port connect $net
    }
    set previous [port_inner_net $in_port]

    # Give a port without a buffer one of its own
    # Port buffering leaves a scan input unbuffered when synthesis left it without loads, and every port
    # must meet a buffer first.
    if {$previous eq [$in_port getNet]} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_in_buffer_$index"]
        set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm A] connect [$in_port getNet]
        [$buffer findITerm X] connect $previous
        lassign [$in_port getFirstPinLocation] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan: scan_in\[$index\] had no buffer, so one was added"
    }
    foreach inst $chain {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
    }

    # Drive the output port from the last flop
    # The port's buffer takes the last flop's output in place of the tie that held it low.
    set port_net [$out_port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set driver_inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
        set pin [$driver_inst findITerm A]
        $pin disconnect
        $pin connect $previous
    } else {
        $driver disconnect
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        lassign [flop_center [lindex $chain end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    lappend lengths "$index:[llength $chain]"
    incr index
}
close $report
puts "scan: chain lengths $lengths"

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $removed tie cells removed"

# Rebuild the scan enable tree
# Each group of sinks holds at most the fanout limit.
source [file dirname [info script]]/buffer_tree.tcl
set enable_port [$block findBTerm scan_en]
set root [port_inner_net $enable_port]
lassign [take_out_tree $root scan 1] sinks old_count
lassign [plant_tree $root $sinks scan_enable $scan_enable_leaf_cell $scan_enable_tree_cell $scan_enable_fanout] tree_buffers level
puts "scan: scan_en reaches [llength $sinks] pins through $tree_buffers buffers on $level levels, $old_count earlier buffers removed"
