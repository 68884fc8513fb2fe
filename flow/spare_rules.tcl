# Spare cell rules

# Tell whether a pin belongs to a spare cell and is driven by a spare tie cell
proc spare_tied_pin {pin_name} {
    set block [ord::get_db_block]
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$split < 0 || $inst eq "NULL" || ![string match $::spare_prefix* [$inst getName]]} {
        return 0
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [string match $::spare_prefix* [$source getName]] &&
            [[$source getMaster] getName] eq $::spare_tie_cell} {
            return 1
        }
    }
    return 0
}

# Sort the timing checks' findings into those on tied spare pins and the rest
# The report gives a heading with a count, then one pin a line. A heading whose count differs from its
# pins, or a line of any other form, counts as a finding that is kept.
proc untimed_findings {text} {
    set kept {}
    set spare 0
    set heading ""
    set expected 0
    set listed 0
    foreach line [concat [split $text \n] [list "Warning: There are 0 end."]] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count what]} {
            if {$heading ne "" && $listed != $expected} {
                lappend kept "$heading: $listed pins listed"
            }
            set heading $line
            set expected $count
            set listed 0
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $heading ne ""} {
            incr listed
            if {[spare_tied_pin $pin]} {
                incr spare
            } else {
                lappend kept "$heading $pin"
            }
        } elseif {[string trim $line] ne ""} {
            lappend kept "unread: $line"
        }
    }
    return [list $kept $spare]
}
