# ============================================================================
# scan_order.tcl    scan chain order by clock leaf, after the clock tree
# ============================================================================

# Uses the chain helpers of scan.tcl.

# ----------------------------------------------------------------------------
# Chain order by clock leaf, after the clock tree
# ----------------------------------------------------------------------------

# The chains stitched at placement join neighbours by place, which sit on
# different clock leaves. A shift hop whose capture clock arrives later than
# its launch clock by more than clock-to-Q needs hold buffers, so once the
# tree is built and balanced the chains are stitched again:
# - the leaves of each domain are split into as many compact groups of equal
#   flop count as the domain has chains, by cutting the longer side of their
#   box at the count in turn (a leaf is split only where a cut falls in it);
# - each chain runs through its leaves from the latest arrival to the
#   earliest, so that a hop between leaves runs from a later clock to an
#   earlier one, and through each leaf by place, nearest flop next;
# - no chain ends on a synchronizer's first stage or a pick loop register.
# The SI pins are moved to their new predecessors, and the buffers that fed
# only scan inputs of the old order are removed. The port buffers of
# scan_in and scan_out stay. The arrival of a leaf is the mean late arrival
# of its flops' clock pins, the latest over the corners.

# mean late clock arrival of the clock pins, in ps
proc mean_clock_arrival_of {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# The net on the chip side of a scan port: for scan_in the net after the
# port's input buffer and any hold buffers in line with it, for scan_out the
# input pin of the first of its output and hold buffers seen from the chip.
proc scan_port_net {bterm} {
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pin ""
    for {set step 0} {$step < 32} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(input|output|hold)[0-9]+$} [$inst getName]]} {
                continue
            }
            if {$input && ![$iterm isOutputSignal]} {
                set next [[$inst findITerm Y] getNet]
            }
            if {!$input && [$iterm isOutputSignal]} {
                set pin [$inst findITerm A]
                set next [$pin getNet]
            }
        }
        if {$next eq "" || [llength [$net getITerms]] > 2} {
            break
        }
        set net $next
    }
    if {$input} {
        return $net
    }
    if {$pin eq ""} {
        error "scan: [$bterm getName] has no output buffer"
    }
    return [list $pin]
}

# Connection edits go through the timer's network commands. The stage that
# calls this starts a session of its own for it: in the session that built
# the tree, the resizer kept pins of the removed buffers and stopped
# (ORD-2018) in the next repair.
proc move_pin {iterm net} {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        disconnect_pin [sta::find_net [$old getName]] $pin
    }
    connect_pin [sta::find_net [$net getName]] $pin
}

# Remove a net left without loads, and the buffers behind it that fed
# nothing else. Returns the number of buffers removed.
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] ||
            [regexp {^(input|output)[0-9]+$} [$driver getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        set name [$net getName]
        delete_instance [sta::find_instance [$driver getName]]
        delete_net [sta::find_net $name]
        incr removed
        set net $input
    }
    return $removed
}

# Split the leaves (lists of flops with their place) into count groups of
# equal flop count by cuts across the longer side.
proc split_leaves {leaves count} {
    set flops {}
    foreach leaf $leaves {
        lassign $leaf key members
        foreach member $members {
            lappend flops [list $key {*}$member]
        }
    }
    if {$count == 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex $flop 2}]
    set ys [lmap flop $flops {lindex $flop 3}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 2 : 3}]
    # leaves sorted by their centre along the axis; the flops of a leaf stay
    # together, ordered along the axis
    set centre {}
    foreach leaf $leaves {
        lassign $leaf key members
        set sum 0.0
        foreach member $members {
            set sum [expr {$sum + [lindex $member [expr {$axis - 1}]]}]
        }
        lappend centre [list $key [expr {$sum / [llength $members]}] [lsort -real -index [expr {$axis - 1}] $members]]
    }
    set first_count [expr {$count / 2}]
    set total [llength $flops]
    set cut [expr {($total * $first_count + $count / 2) / $count}]
    set first {}
    set second {}
    set taken 0
    foreach leaf [lsort -real -index 1 $centre] {
        lassign $leaf key position members
        set room [expr {$cut - $taken}]
        if {$room >= [llength $members]} {
            lappend first [list $key $members]
            incr taken [llength $members]
        } elseif {$room > 0} {
            lappend first [list $key [lrange $members 0 [expr {$room - 1}]]]
            lappend second [list $key [lrange $members $room end]]
            set taken $cut
        } else {
            lappend second [list $key $members]
        }
    }
    return [concat [split_leaves $first $first_count] [split_leaves $second [expr {$count - $first_count}]]]
}

proc restitch_scan_chains {} {
    global scan_chains scan_host_chains scan_swap scan_balance reports
    set block [ord::get_db_block]
    # the scan flops and their twins of other threshold voltages
    set scan_masters {}
    foreach master [dict values $scan_swap] {
        regsub {_R$} $master {} stem
        lappend scan_masters ${stem}_R ${stem}_L ${stem}_SL
    }

    # flops by domain and leaf, each as {instance x y}
    array unset leaf_flops
    set domains {core_clk host_clk}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        set domain [flop_domain $inst]
        if {$domain ni $domains} {
            error "scan: [$inst getName] is clocked from '$domain', not from a clock port"
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        lappend leaf_flops($domain,$leaf) [list $inst $x $y]
    }

    # arrival of each leaf
    set arrival [dict create]
    foreach key [array names leaf_flops] {
        set iterms [lmap flop $leaf_flops($key) {[lindex $flop 0] findITerm CLK}]
        dict set arrival $key [mean_clock_arrival_of $iterms]
    }

    set chains(host_clk) $scan_host_chains
    set chains(core_clk) {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain ni $scan_host_chains} {
            lappend chains(core_clk) $chain
        }
    }

    set lengths {}
    set removed 0
    set hops 0
    set leaf_hops 0
    set report [open $reports/scan_chains.txt w]
    foreach domain $domains {
        set leaves {}
        foreach key [lsort [array names leaf_flops "$domain,*"]] {
            lappend leaves [list $key $leaf_flops($key)]
        }
        set groups [split_leaves $leaves [llength $chains($domain)]]
        foreach chain $chains($domain) group $groups {
            # the flops of the group by leaf, leaves from the latest arrival
            array unset members
            foreach flop $group {
                lappend members([lindex $flop 0]) [lrange $flop 1 end]
            }
            set order {}
            foreach key [array names members] {
                lappend order [list $key [dict get $arrival $key]]
            }
            set strip {}
            lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found last_x last_y
            foreach entry [lsort -real -decreasing -index 1 $order] {
                set open $members([lindex $entry 0])
                while {[llength $open] > 0} {
                    set best 0
                    set best_distance 1e18
                    set index 0
                    foreach flop $open {
                        set distance [expr {abs([lindex $flop 1] - $last_x) + abs([lindex $flop 2] - $last_y)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best $index
                        }
                        incr index
                    }
                    lassign [lindex $open $best] inst last_x last_y
                    lappend strip $inst
                    set open [lreplace $open $best $best]
                }
                incr leaf_hops
            }
            incr leaf_hops -1

            set strip [move_chain_end $strip]

            # move each scan input to its new predecessor
            set previous [scan_port_net [$block findBTerm "scan_in\[$chain\]"]]
            set old_nets {}
            foreach inst $strip {
                set si [$inst findITerm SI]
                set old [$si getNet]
                if {$old ne $previous} {
                    move_pin $si $previous
                    if {$old ne "NULL"} {
                        lappend old_nets $old
                    }
                }
                set qn [$inst findITerm QN]
                if {[$qn getNet] eq "NULL"} {
                    error "scan: [$inst getName]/QN has no net"
                }
                set previous [$qn getNet]
                incr hops
            }
            set port_input [lindex [scan_port_net [$block findBTerm "scan_out\[$chain\]"]] 0]
            set old [$port_input getNet]
            if {$old ne $previous} {
                move_pin $port_input $previous
                lappend old_nets $old
            }

            foreach net [lsort -unique $old_nets] {
                incr removed [remove_unloaded $net]
            }

            lappend lengths [llength $strip]
            puts $report [format "chain %2d  %-8s  %5d flops" $chain $domain [llength $strip]]
        }
    }
    close $report

    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "scan: chains stitched again by clock leaf, $scan_chains chains of $shortest to $longest flops,\
        $leaf_hops hops between leaves, $removed buffers of the placement order removed"
    if {$longest > (1.0 + $scan_balance) * $shortest} {
        error "scan: chain lengths differ by more than [expr {100 * $scan_balance}]%"
    }
}
