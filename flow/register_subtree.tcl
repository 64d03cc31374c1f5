# ============================================================================
# register_subtree.tcl    clock subtrees of register groups
# ============================================================================

# Uses cluster_shape and the tree taps of cts.tcl and clock_balance.tcl.

# A trunk buffer at the registers' centre and leaves of up to the cluster
# size under it. The registers are cut into columns by x and each column
# into leaves by y, with as many columns as suit the shape of their box.
proc register_subtree {prefix insts columns} {
    global cts_buffers dbu
    set block [ord::get_db_block]
    set places {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend places [list $inst $x $y]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $dbu) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $dbu) / $dbu}]
    lassign [cluster_shape [expr {[llength $places] / ($width * $height)}]] size diameter
    set leaf_count [expr {([llength $places] + $size - 1) / $size}]
    if {$columns eq "shape"} {
        set columns [expr {max(1, min($leaf_count, round(sqrt($leaf_count * $width / $height))))}]
    }

    set leaf_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
    set trunk [odb::dbInst_create $block $leaf_master ${prefix}_trunk]
    set trunk_net [odb::dbNet_create $block ${prefix}_trunk_net]
    $trunk_net setSigType CLOCK
    [$trunk findITerm Y] connect $trunk_net

    set by_x [lsort -integer -index 1 $places]
    set leaf 0
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * [llength $by_x] / $columns}]
        set last  [expr {($column + 1) * [llength $by_x] / $columns - 1}]
        set strip [lsort -integer -index 2 [lrange $by_x $first $last]]
        set strip_leaves [expr {($column + 1) * $leaf_count / $columns - $column * $leaf_count / $columns}]
        for {set part 0} {$part < $strip_leaves} {incr part} {
            set part_first [expr {$part * [llength $strip] / $strip_leaves}]
            set part_last  [expr {($part + 1) * [llength $strip] / $strip_leaves - 1}]
            set buffer [odb::dbInst_create $block $leaf_master ${prefix}_leaf_$leaf]
            set net [odb::dbNet_create $block ${prefix}_leaf_net_$leaf]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $trunk_net
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach place [lrange $strip $part_first $part_last] {
                lassign $place inst x y
                [$inst findITerm CLK] connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set count [expr {$part_last - $part_first + 1}]
            $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $buffer setPlacementStatus PLACED
            incr leaf
        }
    }
    $trunk setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $trunk setPlacementStatus PLACED
    puts "cts: [llength $places] registers on $leaf leaves of up to $size under ${prefix}_trunk"
    return $trunk
}

# Mean arrival of the core_clk registers, in ps. With both corners loaded,
# the late arrival is the slow corner's and the early one the fast corner's.
proc register_mean {side} {
    global macro_masters
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
            set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# The mean, the group's mean and the register of the group farthest from
# the mean
proc subtree_offset {insts side} {
    set mean [register_mean $side]
    set arrivals [lmap inst $insts {get_property [get_pins [$inst getName]/CLK] arrival_${side}_rise}]
    set farthest [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
    return [list $mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $farthest]
}

# The trunk taps the ungated core_clk tree where the tap's arrival and the
# subtree's delay meet the mean arrival of all core_clk registers, and delay
# cells in front of the trunk take up the rest. Taps are the nets of
# ungated core_clk tree buffers within reach of the trunk, in um. The
# subtree's delay is first guessed as two buffers, then measured twice.
# Returns the tap net's name and the subtree's delay.
proc tap_subtree {trunk insts reach} {
    global dbu balance_delay_cell port_delay_step
    lassign [$trunk getLocation] trunk_x trunk_y
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf|clock_delay)} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        lassign [$inst getLocation] x y
        set distance [expr {double(abs($x - $trunk_x) + abs($y - $trunk_y)) / $dbu}]
        if {$net ne "NULL" && $distance <= $reach && [ungated_root $net] eq "core_clk"} {
            set pin [get_pins [$inst getName]/Y]
            lappend taps [list $net [get_property $pin arrival_max_rise]]
        }
    }
    if {[llength $taps] == 0} {
        error "cts: no ungated core_clk tree buffer within $reach um of [$trunk getName]"
    }

    set subtree_delay 50.0
    set tap ""
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set mean [register_mean max]
        set best ""
        foreach candidate [lsort -real -index 1 $taps] {
            lassign $candidate net arrival
            if {$best eq "" || $arrival + $subtree_delay <= $mean} {
                set best $net
                set best_arrival $arrival
            }
        }
        if {$best ne $tap} {
            [$trunk findITerm A] disconnect
            [$trunk findITerm A] connect $best
            set tap $best
        }
        estimate_parasitics -placement
        lassign [subtree_offset $insts max] mean subtree_mean
        set subtree_delay [expr {$subtree_mean - $best_arrival}]
    }

    set trunk_input [get_pins [$trunk getName]/A]
    for {set cells 0} {$cells < 10} {incr cells} {
        lassign [subtree_offset $insts max] mean subtree_mean
        if {$subtree_mean - $mean > -$port_delay_step / 2} {
            break
        }
        insert_delay_cell $balance_delay_cell $trunk_input [get_cells [$trunk getName]]
        estimate_parasitics -placement
    }
    return [list [$tap getName] [format %.1f $subtree_delay]]
}
