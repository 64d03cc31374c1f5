# ============================================================================
# clock_balance.tcl    clock latency balancing by timing after the tree
# ============================================================================

# The tree builder balances gated and ungated branches from its own delay
# model, which missed the timed arrivals by up to 140 ps. These procedures
# read the arrivals from timing and raise whole subtrees that arrive early,
# at the highest net whose sinks are all early: the net's driver moves to a
# later tap of the tree where one is near, and otherwise a small delay cell
# goes in front of the driver, where it drives one pin.

# clock pins of the registers and macros of a clock, by name
proc clock_sink_set {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] 1
    }
    # all_registers leaves out the context macros' write clock pins
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin ne "" && $clock in [lmap object [get_property $pin clocks] {get_full_name $object}]} {
                    dict set sinks [get_full_name $pin] 1
                }
            }
        }
    }
    return $sinks
}

proc latest_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        return -1e9
    }
    return $arrival
}

# sink pins below a net, through buffers, inverters and clock gates
proc sinks_below {net sinks} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $sinks [get_full_name $pin]]} {
            lappend found $pin
            continue
        }
        set cell [get_cells -of_objects $pin]
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $output] != 1 || ![regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
            continue
        }
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
            lappend found {*}[sinks_below $next $sinks]
        }
    }
    return $found
}

# A delay cell in front of the input of a net's driver. The net itself
# stays, and arrives later.
proc delay_net {net} {
    global balance_delay_cell
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        return [delay_pins $net [get_pins -of_objects $net -filter "direction==input"]]
    }
    set cell [get_cells -of_objects $driver]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
            set input $pin
        }
    }
    insert_delay_cell $balance_delay_cell $input $cell
    return $net
}

# A cell of its own in front of some loads of a net: the delay cell for a
# few pins, the smallest tree buffer for a group of registers.
proc delay_pins {net loads} {
    global balance_delay_cell cts_buffers
    set master [expr {[llength $loads] <= 4 ? $balance_delay_cell : [lindex $cts_buffers 0]}]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set place [expr {$driver eq "" ? [lindex $loads 0] : $driver}]
    set load_name [get_full_name [lindex $loads 0]]
    insert_delay_cell $master $loads [get_cells -of_objects $place]
    set delayed [get_nets -quiet -of_objects [get_pins -quiet $load_name]]
    if {$delayed eq ""} {
        error "clock_balance: no net found at $load_name after the cell was inserted"
    }
    return $delayed
}

# insert_buffer appends a number to the names given. The cell goes beside
# the instance named.
proc insert_delay_cell {master loads beside} {
    global balance_count balance_cells
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_inst $beside] getLocation] x y
    insert_buffer -buffer_cell $master -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_ -net_name clock_delay_net_
    incr balance_count
    dict incr balance_cells $master
}

# The clock port above a tree net, through clock buffers only. A net
# behind a clock gate has no such root.
proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Nets of a clock's ungated tree, each with the place of its driver
proc tree_taps {clock} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf|clock_delay)} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [ungated_root $net] eq $clock} {
            lappend taps [list $net {*}[$inst getLocation] [$inst getName]]
        }
    }
    return $taps
}

# Whether a net lies below an instance, through clock buffers
proc below_instance {net inst} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq $inst} {
            return 1
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# An early net whose driver hangs on the ungated tree is built to its
# arrival instead: the driver's input moves to a net of that tree nearby
# that arrives later, by at most the delay needed. A tap takes at most four
# moved inputs, so that its own arrival barely changes. A tap below a moved
# driver, or a driver above a tap already taken, would close a loop once
# the moves are made together (two leaves of cts-15 each took the other's
# net), and stacked moves would add up, so neither is allowed. Returns the
# input and its new net, or nothing.
proc later_tap {net needed} {
    global balance_taps balance_tap_reach tap_loads moved_cells
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        return {}
    }
    set cell [get_cells -of_objects $driver]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
            set input $pin
        }
    }
    set db_cell [sta::sta_to_db_inst $cell]
    set iterm [$db_cell findITerm [get_property $input lib_pin_name]]
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [ungated_root $input_net] eq ""} {
        return {}
    }
    foreach used [dict keys $tap_loads] {
        if {[below_instance $used $db_cell]} {
            return {}
        }
    }
    set start [latest_arrival $input]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$db_cell getLocation] x y
    set best ""
    set best_arrival $start
    foreach tap $balance_taps {
        lassign $tap tap_net tap_x tap_y tap_driver
        if {abs($tap_x - $x) + abs($tap_y - $y) > $balance_tap_reach * $dbu || $tap_net eq $input_net ||
            ([dict exists $tap_loads $tap_net] && [dict get $tap_loads $tap_net] >= 4)} {
            continue
        }
        set arrival [latest_arrival [get_pins $tap_driver/Y]]
        if {$arrival <= $best_arrival || $arrival > $start + $needed || [below_instance $tap_net $db_cell]} {
            continue
        }
        set free 1
        foreach moved $moved_cells {
            if {[below_instance $tap_net $moved]} {
                set free 0
                break
            }
        }
        if {$free} {
            set best $tap_net
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        return {}
    }
    dict incr tap_loads $best
    lappend moved_cells $db_cell
    return [list $iterm $best]
}

# Moves for the early subtrees below a net, the highest first. They are
# all chosen on the timing as it stands and then made together, because
# the estimator stopped (EST-0104) when timing was read between two moves.
proc plan_moves {net sinks floor} {
    set below [sinks_below $net $sinks]
    if {[llength $below] == 0} {
        return {}
    }
    set latest -1e9
    foreach pin $below {
        set latest [expr {max($latest, [latest_arrival $pin])}]
    }
    if {$latest < $floor} {
        set move [later_tap $net [expr {$floor - $latest}]]
        if {$move ne ""} {
            return [list $move]
        }
    }
    set moves {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $sinks [get_full_name $pin]]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $output] == 1 && [regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
                lappend moves {*}[plan_moves $next $sinks $floor]
            }
        }
    }
    return $moves
}

# Delay every subtree below the net whose latest sink is earlier than the
# floor, and only those in which a sink of the focus set sits.
proc raise_early_subtrees {net sinks focus floor} {
    set below [sinks_below $net $sinks]
    set relevant 0
    foreach pin $below {
        if {[dict exists $focus [get_full_name $pin]]} {
            set relevant 1
            break
        }
    }
    if {!$relevant} {
        return
    }
    set latest -1e9
    foreach pin $below {
        set latest [expr {max($latest, [latest_arrival $pin])}]
    }
    if {$latest < $floor} {
        raise_early_subtrees [delay_net $net] $sinks $focus $floor
        return
    }
    # Early sinks on a net that also drives later branches get a buffer of
    # their own.
    set early {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $sinks [get_full_name $pin]] && [latest_arrival $pin] < $floor} {
            lappend early $pin
        }
    }
    if {[llength $early] > 0} {
        raise_early_subtrees [delay_pins $net $early] $sinks $focus $floor
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[dict exists $sinks [get_full_name $pin]]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $output] == 1 && [regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne ""} {
                raise_early_subtrees $next $sinks $focus $floor
            }
        }
    }
}

# Figures of a set of sink pins: count, earliest, mean and latest
proc arrival_figures {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [latest_arrival $pin]
        if {$arrival > -1e8} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        return {0 0 0 0}
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    return [list [llength $arrivals] [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}

# Clock pins of the registers reached from the nets through logic, forward
# from load to load or backward from driver to driver
proc registers_through {frontier direction sinks} {
    set reach [expr {$direction eq "forward" ? "input" : "output"}]
    set next  [expr {$direction eq "forward" ? "output" : "input"}]
    set found {}
    set seen {}
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==$reach"] {
            set cell [get_cells -of_objects $pin]
            if {[dict exists $seen [get_full_name $cell]]} {
                continue
            }
            dict set seen [get_full_name $cell] 1
            set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
            foreach clock_pin $clock_pins {
                if {[dict exists $sinks [get_full_name $clock_pin]]} {
                    dict set found [get_full_name $clock_pin] 1
                }
            }
            if {[llength $clock_pins] > 0} {
                continue
            }
            foreach other [get_pins -quiet -of_objects $cell -filter "direction==$next"] {
                lappend frontier [get_nets -quiet -of_objects $other]
            }
        }
    }
    return $found
}

# Clock pins of the registers that a data port reaches through logic, or
# that drive one. Clock, reset, scan and test ports are left out.
proc port_registers {clock} {
    set sinks [clock_sink_set $clock]
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp {clk|rst|^scan_|^test_mode} [get_full_name $port]]} {
            lappend inputs [get_nets -quiet [get_full_name $port]]
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^scan_} [get_full_name $port]]} {
            lappend outputs [get_nets -quiet [get_full_name $port]]
        }
    }
    return [dict merge [registers_through $inputs forward $sinks] [registers_through $outputs backward $sinks]]
}

# Delay the early subtrees of a clock until every sink is within the skew
# goal of the latest one, and every register on a port path no earlier than
# the port goal before the mean of all sinks.
proc balance_clock {clock skew_goal port_goal report} {
    global balance_taps tap_loads balance_moves moved_cells
    set balance_taps [tree_taps $clock]
    set tap_loads [dict create]
    set moved_cells {}
    set sinks [clock_sink_set $clock]
    set ports [port_registers $clock]
    set root  [get_nets $clock]
    lassign [arrival_figures [get_pins [dict keys $sinks]]] count earliest mean latest
    lassign [arrival_figures [get_pins [dict keys $ports]]] port_count port_earliest port_mean port_latest
    puts $report [format "%-9s before   %5d sinks %6.1f %6.1f %6.1f ps, %4d port registers %6.1f %6.1f %6.1f ps" \
        $clock $count $earliest $mean $latest $port_count $port_earliest $port_mean $port_latest]

    set moves [plan_moves $root $sinks [expr {$latest - $skew_goal}]]
    foreach move $moves {
        lassign $move iterm net
        $iterm disconnect
        $iterm connect $net
    }
    incr balance_moves [llength $moves]
    estimate_parasitics -placement

    raise_early_subtrees $root $sinks $sinks [expr {$latest - $skew_goal}]
    lassign [arrival_figures [get_pins [dict keys $sinks]]] count earliest mean latest
    if {$port_count > 0} {
        raise_early_subtrees $root $sinks $ports [expr {$mean - $port_goal}]
    }

    lassign [arrival_figures [get_pins [dict keys $sinks]]] count earliest mean latest
    lassign [arrival_figures [get_pins [dict keys $ports]]] port_count port_earliest port_mean port_latest
    puts $report [format "%-9s balanced %5d sinks %6.1f %6.1f %6.1f ps, %4d port registers %6.1f %6.1f %6.1f ps" \
        $clock $count $earliest $mean $latest $port_count $port_earliest $port_mean $port_latest]
}
