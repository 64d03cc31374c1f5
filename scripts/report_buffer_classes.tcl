# ============================================================================
# report_buffer_classes.tcl    hold and placement buffers of a database by class
# ============================================================================

# Reads the database in BUFFER_ODB (default: the final one) and counts
# - each hold buffer (``hold*``) by the kind of its source (register, input
#   port buffer, macro, other cell) and of the pins at the end of its
#   string of hold buffers (scan input, data input, macro pin, logic);
# - each placement buffer (``place*``) by the source of the net that it
#   buffers, found through other buffers: scan enable, reset, port,
#   register output, macro output, other gate output.
# It fails if the database has no instance at all.

set build $::env(FLOW_BUILD)
set odb [expr {[info exists ::env(BUFFER_ODB)] ? $::env(BUFFER_ODB) : "$build/6_final.odb"}]
read_db $odb
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
    error "report_buffer_classes: $odb has no instances"
}

proc count {array key} {
    upvar 1 $array counts
    if {[info exists counts($key)]} {
        incr counts($key)
    } else {
        set counts($key) 1
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_class {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        return [expr {$pin eq "SI" ? "scan" : "data"}]
    }
    return logic
}

# pins at the end of a string of hold buffers
proc hold_ends {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match "hold*" [$inst getName]]} {
            lappend ends {*}[hold_ends [[$inst findITerm Y] getNet]]
        } else {
            lappend ends [pin_class $iterm]
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend ends port
    }
    return $ends
}

proc source_class {inst} {
    if {$inst eq ""} {
        return port
    }
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match "input*" $name]} {
        return port
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        return register
    }
    return other
}

array set hold {}
array set place {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "hold*" $name]} {
        # the source ahead of the string of hold buffers
        set source $inst
        while {[string match "hold*" [$source getName]]} {
            set source [driver_of [[$source findITerm A] getNet]]
            if {$source eq ""} {
                break
            }
        }
        set ends [lsort -unique [hold_ends [[$inst findITerm Y] getNet]]]
        count hold "[source_class $source] -> [join $ends +]"
    } elseif {[regexp {^place[0-9]+$} $name]} {
        # the net that the buffer serves, through other buffers
        set net [[$inst findITerm A] getNet]
        for {set step 0} {$step < 32} {incr step} {
            set driver [driver_of $net]
            if {$driver eq "" || ![regexp {^(place|input|wire|rebuffer|split)[0-9]+$} [$driver getName]] ||
                ![string match "BUF*" [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        set driver [driver_of $net]
        set net_name [$net getName]
        if {$net_name eq "scan_en" || [string match "input*" [expr {$driver eq "" ? "" : [$driver getName]}]] && [string match "*scan_en*" [[[$driver findITerm A] getNet] getName]]} {
            set class scan_enable
        } elseif {[regexp -nocase {rst|reset} $net_name]} {
            set class reset
        } else {
            set class [source_class $driver]
        }
        count place $class
    }
}

proc print_counts {title array} {
    upvar 1 $array counts
    puts $title
    set total 0
    foreach key [lsort [array names counts]] {
        puts [format "  %-40s %6d" $key $counts($key)]
        incr total $counts($key)
    }
    puts [format "  %-40s %6d" total $total]
}

print_counts "hold buffers of $odb by source -> ends" hold
print_counts "placement buffers of $odb by the source of their net" place
