# ============================================================================
# scan_enable_tree.tcl    two-level buffer tree of the scan enable
# ============================================================================

# Left to the timing-driven placer and the slew repair, the scan enable's
# 9,000 loads were buffered as a chain of up to 36 buffers across the tile
# (2.0 ns in place-14), and the depth changed from run to run. The tree
# below is built from the placed loads before the slew repair, which then
# only mends the slew of its wires.

# Groups of at most size points {object x y}, cut in turn at the median of
# the longer side of each group's box
proc split_by_place {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_by_place [lrange $sorted $half end] $size]]
}

# A buffer at the centre of each group, driven from net, takes over the
# group's input pins. Returns the buffers' inputs as points.
proc drive_groups {net groups master prefix} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set inputs {}
    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $buffer_master ${prefix}_$index]
        set output [odb::dbNet_create $block ${prefix}_net_$index]
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $inputs
}

# The loads below net, through buffers, and the buffers passed
proc loads_through_buffers {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lassign [loads_through_buffers [[$inst findITerm Y] getNet]] below passed
            lappend loads {*}$below
            lappend buffers $inst {*}$passed
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

proc build_scan_enable_tree {} {
    global scan_enable_leaf_size scan_enable_trunk_size scan_enable_leaf_buffer scan_enable_trunk_buffer
    set block [ord::get_db_block]

    # the net behind the port buffer
    set net [[$block findBTerm scan_en] getNet]
    set port_loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        error "scan enable tree: scan_en drives no single port buffer"
    }
    set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]

    # The buffers that global placement's timing repair put on the net are
    # taken out first.
    lassign [loads_through_buffers $net] load_pins old_buffers
    foreach buffer $old_buffers {
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }

    set loads [lmap iterm $load_pins {list $iterm {*}[[$iterm getInst] getLocation]}]
    if {[llength $loads] < $scan_enable_leaf_size} {
        error "scan enable tree: only [llength $loads] loads on [$net getName]"
    }

    set leaves [drive_groups $net [split_by_place $loads $scan_enable_leaf_size] \
                    $scan_enable_leaf_buffer scan_enable_leaf]
    set trunks [drive_groups $net [split_by_place $leaves $scan_enable_trunk_size] \
                    $scan_enable_trunk_buffer scan_enable_trunk]
    puts "scan enable tree: [llength $loads] loads, [llength $old_buffers] buffers removed,\
          [llength $leaves] leaf and [llength $trunks] trunk buffers"
}
