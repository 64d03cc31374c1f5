# ============================================================================
# cts.tcl    clock trees, port budgets and latency balance
# ============================================================================

source flow/settings
source flow/libraries.tcl
source flow/port_registers.tcl
source flow/clock_balance.tcl
source flow/register_subtree.tcl

read_db $build/3_place.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock wires and buffers
# ----------------------------------------------------------------------------

# The platform estimates clock wires at M3 resistance; the trunks run on M5.
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# The tree builder puts macros on a separate macro tree that arrives well
# before the flops. The macro clock pins on the clock port's own net are taken
# off during the build and put back as sinks of the nearest register-tree
# leaf afterwards. The context register files are clocked through their
# clock gates and stay as they are.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set net [$iterm getNet]
            # gated macro clocks keep their clock gate
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                lappend macro_clocks [list $iterm $net]
                $iterm disconnect
            }
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# ----------------------------------------------------------------------------
# Pricer port registers off the tree
# ----------------------------------------------------------------------------

# The port registers get a subtree of their own once the rest is built and
# balanced (below).
set port_registers [dict keys [pricer_port_registers]]
foreach inst $port_registers {
    set clock [$inst findITerm CLK]
    if {[llength [[$clock getNet] getBTerms]] == 0} {
        error "cts: port register [$inst getName] is not on the clock port's own net"
    }
    set port_root_net [$clock getNet]
    $clock disconnect
}
puts "cts: [llength $port_registers] port register clock pins held off the tree"

# ----------------------------------------------------------------------------
# Pick loop registers off the tree
# ----------------------------------------------------------------------------

# The first split of the tree runs through the scheduler region, so two
# registers of the pick loop shared only the root and were clocked up to
# 50 ps apart, which the loop pays in full. The loop's ungated registers
# get a subtree of their own, built like the port registers' below.
set loop_clock_registers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [llength [[$clock getNet] getBTerms]] == 0} {
        continue
    }
    foreach name $loop_registers {
        if {[string match "scheduler.${name}*" [$inst getName]]} {
            lappend loop_clock_registers $inst
            $clock disconnect
            break
        }
    }
}
puts "cts: [llength $loop_clock_registers] pick loop register clock pins held off the tree"

# ----------------------------------------------------------------------------
# Sink clustering by region
# ----------------------------------------------------------------------------

# Regions of the tile: the scheduler region, the macro channels of the
# grid banks (east) and of the lists and tables (west), and the centre band
# west and east of the scheduler (host side and lanes).
set scheduler_box [lindex [[$block findRegion scheduler_loop] getBoundaries] 0]
set macro_boxes {}
set band_bottom [[$block getCoreArea] yMin]
set band_top    [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box yMin] == [[$block getCoreArea] yMin]} {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
        } elseif {[$box yMax] == [[$block getCoreArea] yMax]} {
            set band_top [expr {min($band_top, [$box yMin])}]
        }
    }
}
set band_split [expr {([$scheduler_box xMin] + [$scheduler_box xMax]) / 2}]

proc region_at {x y} {
    global scheduler_box macro_boxes band_bottom band_top band_split
    if {$x >= [$scheduler_box xMin] && $x < [$scheduler_box xMax] && $y >= [$scheduler_box yMin] && $y < [$scheduler_box yMax]} {
        return scheduler
    }
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return ""
        }
    }
    set east [expr {$x >= $band_split}]
    if {$y < $band_bottom || $y >= $band_top} {
        return [expr {$east ? "grid_channels" : "table_channels"}]
    }
    return [expr {$east ? "lanes" : "host_side"}]
}

# Free area of each region from a grid of 2 um squares
set step [expr {2 * $dbu}]
set core [$block getCoreArea]
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        set region [region_at $x $y]
        if {$region ne ""} {
            dict incr region_area $region 4
        }
    }
}

# Sinks of every clock net by region. A net's sinks are the clock pins of
# its registers and gates; the port registers are off the tree already.
set clock_nets {}
foreach net [$block getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]} {
            lassign [[$iterm getInst] getLocation] x y
            set region [region_at $x $y]
            if {$region eq ""} {
                set region lanes
            }
            dict incr net_sinks([$net getName]) $region
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend clock_nets [$net getName]
    }
}

# The density of a region is that of all its register and gate clock
# pins, because the registers behind one gate hold one word or stage, which
# the placer keeps together. The ungated registers of a clock port's own
# net are spread among them, so that net takes the density of its own
# sinks: per region count squared over area, summed and divided by the
# count. A Steiner tree through n sinks at density d is about 0.7 n /
# sqrt(d) long, so a leaf of n sinks loads its buffer with n (pin + 0.7
# wire / sqrt(d)), and the cluster spans about sqrt(2 n / d).
set pin_load  [get_property [lindex [get_lib_pins */[lindex [dict values $scan_swap] 0]/CLK] 0] capacitance]
set wire_load [expr {1e9 * [est::layer_capacitance [[ord::get_db_tech] findLayer $cts_wire_layer] [sta::cmd_scene]]}]
proc cluster_shape {density} {
    global cts_leaf_load pin_load wire_load
    set size [expr {int($cts_leaf_load / ($pin_load + 0.7 * $wire_load / sqrt($density)))}]
    return [list $size [expr {sqrt(2.0 * $size / $density)}]]
}

# The gated nets are built by the region of most of their sinks, first,
# and then the clock ports' own nets, each by the density of its own sinks.
set groups [dict create scheduler {} grid_channels {} table_channels {} host_side {} lanes {}]
foreach name $clock_nets {
    if {[llength [[$block findNet $name] getBTerms]] > 0} {
        continue
    }
    set home ""
    set most 0
    dict for {region count} $net_sinks($name) {
        if {$count > $most} {
            set home $region
            set most $count
        }
    }
    dict lappend groups $home $name
}
foreach name $clock_nets {
    if {[llength [[$block findNet $name] getBTerms]] > 0} {
        dict lappend groups $name $name
    }
}

set report [open $reports/cts_clusters.txt w]
puts $report [format "%-14s %6s %10s %12s %6s %9s %5s" group sinks "area um2" "sinks/um2" size "diam um" nets]
foreach name $clock_nets {
    dict for {region count} $net_sinks($name) {
        dict incr region_sinks $region $count
    }
}
dict for {group nets} $groups {
    if {[llength $nets] == 0} {
        continue
    }
    set sinks 0
    set weighted 0.0
    foreach name $nets {
        dict for {region count} $net_sinks($name) {
            incr sinks $count
            set weighted [expr {$weighted + double($count) * $count / [dict get $region_area $region]}]
        }
    }
    if {[dict exists $region_area $group]} {
        set sinks [dict get $region_sinks $group]
        set area [dict get $region_area $group]
    } else {
        set area [expr {$sinks * $sinks / $weighted}]
    }
    set density [expr {$sinks / double($area)}]
    lassign [cluster_shape $density] size diameter
    puts $report [format "%-14s %6d %10.0f %12.3f %6d %9.1f %5d" $group $sinks $area $density $size $diameter [llength $nets]]
    dict set shapes $group [list $size $diameter]
}
close $report
puts [exec cat $reports/cts_clusters.txt]

# The tree builder's own balancing of gated branches left 140 ps between
# them once timed, so the branches are balanced by timing further down.
# The leaves take the smallest tree buffer, which the cluster sizes assume;
# left to itself the builder chose BUFx8. It keeps the wire unit that its
# first run computed, and a second run then stops in its characterization
# (CTS-0065), so the unit is reset before each run.
dict for {group shape} $shapes {
    lassign $shape size diameter
    cts::reset_wire_segment_distance_unit
    clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
        -sink_clustering_size $size -sink_clustering_max_diameter [format %.1f $diameter] \
        -sink_clustering_buffer [lindex $cts_buffers 0] \
        -no_insertion_delay -dont_use_dummy_load -clk_nets [join [dict get $groups $group] " "]
}

# A context register file is clocked through its clock gates, whose ICGx1
# cannot drive the 25 fF of a macro clock pin (383 ps of slew at SS). Each
# such gate drives a buffer of its own beside it.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "" || ![string match "ICG*" [[$gate getMaster] getName]]} {
            error "cts: the clock of [$inst getName]/[[$iterm getMTerm] getName] comes from no clock gate"
        }
        set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
        set buffered [odb::dbNet_create $block "macro_clock_net_$index"]
        $buffered setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        $iterm connect $buffered
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr index
    }
}
puts "cts: $index gated macro clock pins on buffers of their own"

# leaf buffers of the register tree, by place
proc register_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "clkbuf*" [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$sink getInst] getMaster] getName]]} {
                lappend leaves [list $net {*}[[$inst getBBox] xMin] {*}[[$inst getBBox] yMin]]
                break
            }
        }
    }
    return $leaves
}

# A macro takes the nearest ungated leaf of its own clock. The nearest leaf
# of any clock put a list macro on a gated host FIFO leaf. Each macro is
# driven by a buffer of its own beside the leaf driver, because the long
# wire to a macro on the leaf net itself slowed the leaf's clock edges to
# 90 ps at TT.
set leaves [register_leaves]
foreach pair $macro_clocks {
    lassign $pair iterm net
    set root [[lindex [$net getBTerms] 0] getName]
    lassign [$iterm getAvgXY] found x y
    set best $net
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        if {[ungated_root $leaf_net] ne $root} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf_net
            set best_x $leaf_x
            set best_y $leaf_y
        }
    }
    if {[ungated_root $best] ne $root} {
        error "cts: [[$iterm getInst] getName] is not on an ungated leaf of $root"
    }

    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set buffered [odb::dbNet_create $block "macro_clock_net_$index"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
puts "cts: [llength $macro_clocks] macro clock pins on [llength $leaves] register leaves"

# ----------------------------------------------------------------------------
# Port budgets follow the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------

set balance_count 0
set balance_cells [dict create]
set balance_moves 0
estimate_parasitics -placement
set report [open $reports/cts_balance.txt w]
foreach {clock goal} $clock_skew_goal {
    balance_clock $clock $goal [dict get $port_skew_goal $clock] $report
}
puts $report "clock delay cells $balance_count ($balance_cells), branches moved $balance_moves"
close $report
puts [exec cat $reports/cts_balance.txt]

# ----------------------------------------------------------------------------
# Pick loop subtree
# ----------------------------------------------------------------------------

set loop_trunk [register_subtree loop_clock $loop_clock_registers shape]
set loop_tap [tap_subtree $loop_trunk $loop_clock_registers $loop_tap_reach]

# ----------------------------------------------------------------------------
# Port register subtree
# ----------------------------------------------------------------------------

# One column of leaves, each a run of registers along the edge
set port_trunk [register_subtree port_clock $port_registers 1]
set port_tap [tap_subtree $port_trunk $port_registers $port_tap_reach]

set report [open $reports/cts_ports.txt w]
foreach {name trunk tap registers} [list "pick loop" $loop_trunk $loop_tap $loop_clock_registers \
        "port" $port_trunk $port_tap $port_registers] {
    puts $report [format "%-9s tap %s, %d registers on %d leaves" $name [lindex $tap 0] [llength $registers] \
        [expr {[llength [[[$trunk findITerm Y] getNet] getITerms]] - 1}]]
    foreach {side corner} {max slow min fast} {
        lassign [subtree_offset $registers $side] mean subtree_mean farthest
        puts $report [format "%-9s %-5s mean %6.1f ps, registers mean %6.1f ps, farthest %5.1f ps from the mean" \
            $name $corner $mean $subtree_mean $farthest]
    }
}
puts $report "clock delay cells $balance_count ($balance_cells), branches moved $balance_moves"
close $report
puts [exec cat $reports/cts_ports.txt]
detailed_placement

write_db $build/4_1_tree.odb
