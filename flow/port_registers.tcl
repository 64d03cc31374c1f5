# ============================================================================
# port_registers.tcl    pricer port registers found by their connection
# ============================================================================

# Registers that a port net reaches through buffers, inverters and hold
# cells alone. Every pricer output is driven by an inverter from its
# register's QN, and lane 1's bump outputs by buffers from lane 0's, which
# share the registers.
proc port_registers_of {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] != ($direction eq "OUTPUT")} {
            continue
        }
        if {[regexp {^SDF} $master] && ($direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D")} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set next [[$inst findITerm [expr {$direction eq "OUTPUT" ? "A" : "Y"}]] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[port_registers_of $next $direction]
            }
        }
    }
    return $found
}

# The registers of the east pins, each with the heights of its pins in
# database units
proc pricer_port_registers {} {
    global east_pins
    set heights [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set east [lmap pattern $east_pins {string match $pattern [$bterm getName]}]
        if {1 ni $east || [$bterm getNet] eq "NULL"} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach inst [port_registers_of [$bterm getNet] [$bterm getIoType]] {
            dict lappend heights $inst $pin_y
        }
    }
    return $heights
}
