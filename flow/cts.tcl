# ============================================================================
# cts.tcl    clock trees, port budgets and latency balance
# ============================================================================

source flow/settings
source flow/libraries.tcl

read_db $build/3_place.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

set block [ord::get_db_block]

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

# The tree builder's own balancing of gated branches left 140 ps between
# them once timed, so the branches are balanced by timing further down.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -no_insertion_delay -dont_use_dummy_load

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

source flow/clock_balance.tcl
set balance_count 0
set balance_default_buffer $cts_root_buffer
estimate_parasitics -placement
set report [open $reports/cts_balance.txt w]
foreach {clock goal} $clock_skew_goal {
    balance_clock $clock $goal $port_skew_goal $report
}
puts $report "clock delay buffers $balance_count"
close $report
puts [exec cat $reports/cts_balance.txt]
detailed_placement

write_db $build/4_1_tree.odb
