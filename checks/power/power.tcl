# Standard-cell power of one run

package require json

proc fail {message} {
    puts "power: FAIL $message"
    exit 1
}

foreach name {POWER_RUN POWER_NETLIST POWER_SPEF POWER_SDC POWER_LIBS POWER_NETS POWER_WINDOW POWER_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set run $::env(POWER_RUN)
set out_dir $::env(POWER_DIR)

if {[catch {

# Read the design at the typical corner
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set macro_cells [dict get $design macros]
read_verilog $::env(POWER_NETLIST)
link_design [dict get $design top]
read_spef $::env(POWER_SPEF)
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

puts "power: $run: read $::env(POWER_NETLIST) and $::env(POWER_SPEF)"

# Read the window and the simulator's net activity
set handle [open $::env(POWER_WINDOW)]
lassign [read $handle] from stop
close $handle
if {![string is wide -strict $from] || ![string is wide -strict $stop] || $stop <= $from} {
    error "$::env(POWER_WINDOW) holds no window"
}

set activity [dict create]
set scopes {}
set duration -1
set handle [open $::env(POWER_NETS)]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
        if {$scopes ne {SAIFILE sgc_tb dut NET}} {
            error "$::env(POWER_NETS): a record in [join $scopes /]: $line"
        }
        dict set activity [string map {\\ {}} $name] [list $t0 $t1 $tx $tc]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (.*)\)$} $line -> timescale]} {
        if {[string map {{ } {}} $timescale] ne "1ps"} {
            error "$::env(POWER_NETS): timescale $timescale, not 1 ps"
        }
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DATE|VENDOR|DIVIDER)\M.*\)$} $line]} {
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend scopes [string map {\\ {}} $name]
    } elseif {$line in {(SAIFILE (NET}} {
        lappend scopes [string range $line 1 end]
    } elseif {$line eq ")"} {
        set scopes [lrange $scopes 0 end-1]
    } elseif {$line ne ""} {
        error "$::env(POWER_NETS): unparsed line '$line'"
    }
}
close $handle
if {[llength $scopes]} {
    error "$::env(POWER_NETS) ends inside [join $scopes /]"
}

# Check the file's length against the window
# The simulator ends a cut run at its last event before the stop, which is less than one fs_clk period early.
if {$duration > $stop - $from || $duration < $stop - $from - 8000} {
    error "$::env(POWER_NETS) lasts $duration ps, the window $from to $stop [expr {$stop - $from}] ps"
}
set stop [expr {$from + $duration}]
if {![dict size $activity]} {
    error "$::env(POWER_NETS) holds no net"
}
puts "power: $run: [dict size $activity] nets over $duration ps"

# Give every pin its net's activity
# The simulator records the nets of the netlist's scope but not the pins inside cells, while OpenSTA reads
# the activity of pins, so each net's record is written to every pin on it.
set instances [dict create]
set ports {}
set missing {}
set unknown_pins [dict create]
set unknown_ps 0
set net_count 0
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set net_ports [get_ports -quiet -of_objects $net]
    if {![llength $pins] && ![llength $net_ports]} continue
    set key [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $key]} {
        lappend missing $key
        continue
    }
    set record [dict get $activity $key]
    lassign $record t0 t1 tx tc
    incr net_count
    set unknown_ps [expr {$unknown_ps + $tx}]
    foreach port $net_ports {
        lappend ports [list [get_full_name $port] $record]
    }
    foreach pin $pins {
        dict lappend instances [get_full_name [$pin instance]] [list [get_property $pin lib_pin_name] $record]
        if {$t0 + $t1 == 0} {
            dict set unknown_pins [get_full_name $pin] 1
        }
    }
}
if {[llength $missing]} {
    error "[llength $missing] nets have no activity: [join [lrange $missing 0 4] {, }]"
}
if {![llength $ports]} {
    error "no port of the netlist has activity"
}

# Write the pin activity
set saif [file join $out_dir activity.saif]
set handle [open $saif w]
puts $handle "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $handle "(TIMESCALE 1 ps)\n(DURATION $duration)\n(INSTANCE sgc_tb\n(INSTANCE dut\n(NET"
foreach item $ports {
    lassign $item pin record
    puts $handle "($pin [format {(T0 %s) (T1 %s) (TX %s) (TC %s)} {*}$record])"
}
puts $handle ")"
dict for {instance items} $instances {
    if {[regexp {[\s()/\\"]} $instance]} {
        error "instance '$instance' has a name that SAIF can't carry"
    }
    puts $handle "(INSTANCE $instance\n(NET"
    foreach item $items {
        lassign $item pin record
        puts $handle "($pin [format {(T0 %s) (T1 %s) (TX %s) (TC %s)} {*}$record])"
    }
    puts $handle ")\n)"
}
puts $handle ")\n)\n)"
close $handle
puts "power: $run: wrote $saif"

# Detach the macros' outputs
# OpenSTA carries activity across a clocked arc only in flip-flops and latches, and the kit's SRAM models
# give their read data nothing else, so the cells behind a macro's output would keep no activity at all.
# Detached, the read data nets start the propagation and take the activity of the file like every other
# net. Their loads then see a sharp input edge, and the macros' own power, left out here, loses the nets.
set detached 0
foreach cell $macro_cells {
    foreach macro [get_cells -quiet -filter "ref_name == $cell" *] {
        foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
            set net [$pin net]
            if {$net ne "NULL"} {
                disconnect_pin [get_full_name $net] $pin
                incr detached
            }
        }
    }
}
puts "power: $run: detached $detached macro outputs"

# Read the pin activity back
read_saif -scope sgc_tb/dut $saif

# Check that every pin has its activity
# Pins on the free-running part of each clock tree take their clock's rate from the constraints, and pins
# that are unknown through the whole window have no duty to read, so both are counted apart.
set pin_count 0
set unannotated {}
set origins [dict create]
foreach instance [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pin_count
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin eq "saif" || $origin eq "clock"} continue
        if {$origin eq "unknown" && [dict exists $unknown_pins [get_full_name $pin]]} continue
        lappend unannotated [get_full_name $pin]
    }
}
foreach port [get_ports *] {
    incr pin_count
    set origin [lindex [get_property $port activity] 2]
    dict incr origins $origin
    if {$origin ne "saif" && $origin ne "clock"} {
        lappend unannotated [get_full_name $port]
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] of $pin_count pins have no activity from the file: [join [lrange $unannotated 0 4] {, }]"
}
puts "power: $run: $pin_count pins, [dict get $origins saif] from the file, [dict get $origins clock] from the clocks,\
    [expr {[dict exists $origins unknown] ? [dict get $origins unknown] : 0}] unknown through the window"

# Find the frame-store relay
# The relay is u_fsbus with its reset synchronizer and unit clock gate, and every cell that the layout added
# whose inputs all come from those cells or from the frame-store ports: the fs_clk tree, port, hold and
# repair buffers, and antenna diodes on its nets.
set relay [dict create]
set driven [dict create]
foreach cell [get_cells -quiet {u_fsbus.* u_clkrst.u_fs_reset.* u_clkrst.u_fsbus_gate.*}] {
    dict set relay [get_full_name $cell] $cell
}
if {![dict size $relay]} {
    error "the netlist has no cell of u_fsbus"
}
set fs_ports [get_ports {fs_clk fs_rst_n fs_in_valid fs_in_data[*]}]
foreach net [get_nets {fs_clk fs_rst_n fs_in_valid fs_in_data[*]}] {
    if {[llength [get_ports -quiet -of_objects $net]]} {
        dict set driven [get_full_name $net] $net
    }
}
if {[dict size $driven] != [llength $fs_ports]} {
    error "[llength $fs_ports] frame-store input ports, but [dict size $driven] nets of their names"
}
set added 1
while {$added} {
    set added 0
    dict for {name cell} $relay {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set net [$pin net]
            if {$net ne "NULL"} {
                dict set driven [get_full_name $net] $net
            }
        }
    }
    dict for {name net} $driven {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [$pin instance]
            set cell_name [get_full_name $cell]
            if {[dict exists $relay $cell_name] || [get_property $cell ref_name] in $macro_cells} continue
            set outside 0
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set input_net [$input net]
                if {$input_net eq "NULL" || ![dict exists $driven [get_full_name $input_net]]} {
                    set outside 1
                    break
                }
            }
            if {!$outside} {
                dict set relay $cell_name $cell
                set added 1
            }
        }
    }
}

# Check the relay against the clocks
set fs_registers [dict create]
foreach register [all_registers -cells -clock fs_clk] {
    dict set fs_registers [get_full_name $register] 1
}
foreach clock {core_clk ahb_clk} {
    foreach register [all_registers -cells -clock $clock] {
        set name [get_full_name $register]
        if {[dict exists $relay $name]} {
            error "relay register $name is clocked by $clock"
        }
        dict unset fs_registers $name
    }
}
foreach name [dict keys $fs_registers] {
    if {![dict exists $relay $name]} {
        error "register $name is clocked only by fs_clk but is not in the relay"
    }
}
puts "power: $run: relay of [dict size $relay] cells, [dict size $fs_registers] registers on fs_clk alone"

# Sum the power of every standard cell
set scene [sta::cmd_scene]
set totals [dict create standard 0.0 relay 0.0 internal 0.0 switching 0.0 leakage 0.0]
set cell_count 0
set macro_count 0
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] in $macro_cells} {
        incr macro_count
        continue
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    if {![string is double -strict $total]} {
        error "no power for [get_full_name $instance]"
    }
    incr cell_count
    dict set totals standard [expr {[dict get $totals standard] + $total}]
    dict set totals internal [expr {[dict get $totals internal] + $internal}]
    dict set totals switching [expr {[dict get $totals switching] + $switching}]
    dict set totals leakage [expr {[dict get $totals leakage] + $leakage}]
    if {[dict exists $relay [get_full_name $instance]]} {
        dict set totals relay [expr {[dict get $totals relay] + $total}]
    }
}
if {[dict get $totals standard] <= 0.0 || !$macro_count} {
    error "standard-cell power [dict get $totals standard] W over $cell_count cells and $macro_count macros"
}
report_power

# Write the result
set milliwatts [dict map {key value} $totals { format %.4f [expr {$value * 1e3}] }]
set handle [open [file join $out_dir power.txt] w]
puts $handle "run $run"
puts $handle "netlist $::env(POWER_NETLIST)"
puts $handle "spef $::env(POWER_SPEF)"
puts $handle "window_ps $from $stop"
puts $handle "unknown_pct [format %.3f [expr {100.0 * $unknown_ps / ($net_count * double($duration))}]]"
puts $handle "pins $pin_count"
puts $handle "pin_origins $origins"
puts $handle "cells $cell_count"
puts $handle "relay_cells [dict size $relay]"
puts $handle "macros $macro_count"
dict for {key value} $milliwatts {
    puts $handle "${key}_mw $value"
}
close $handle
set handle [open [file join $out_dir relay_cells.txt] w]
puts $handle [join [lsort -dictionary [dict keys $relay]] \n]
close $handle
puts [format "power: %s: standard cells %s mW, relay %s mW, from %.3f us to %.3f us" $run \
    [dict get $milliwatts standard] [dict get $milliwatts relay] [expr {$from * 1e-6}] [expr {$stop * 1e-6}]]

} message]} {
    fail "$run: $message"
}
