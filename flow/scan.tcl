# ============================================================================
# scan.tcl    scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# scan_replace does not work on ASAP7, and the database refuses a master
# swap to a cell with more pins. Each DFFHQN is therefore rebuilt as the SDFH
# of the same drive under its own name, and its enable joins scan_en.
# Flops with an asynchronous set or reset have no scan twin, which keeps the
# reset synchronizers out of the chains.
proc swap_scan_flops {} {
    global scan_swap
    set db [ord::get_db]
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    set scan_enable [$port getNet]
    if {$scan_enable eq "NULL"} {
        set scan_enable [odb::dbNet_create $block scan_en]
        $port connect $scan_enable
    }
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_swap $master]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
    return $count
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# The clock port that reaches a pin, through clock gates and buffers.
proc clock_root {net} {
    global clock_root_of
    set start [$net getName]
    if {[info exists clock_root_of($start)]} {
        return $clock_root_of($start)
    }
    set root ""
    for {set depth 0} {$depth < 16 && $root eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
        if {$root ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL" || $input eq ""} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || $input eq "" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    set clock_root_of($start) $root
    return $root
}

proc flop_domain {inst} {
    return [clock_root [[$inst findITerm CLK] getNet]]
}

# A register whose data comes, through at most scan_first_stage_depth
# gates, from a register of the other clock or from the synchronizer of the
# other domain's reset pin. The synchronizer stages have a synchronous reset
# gate and placement buffers in front of their data pin.
proc synchronizer_first_stage {inst} {
    set domain [flop_domain $inst]
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < $::scan_first_stage_depth} {incr depth} {
        set inputs {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                # The synchronizer of the other domain's reset pin asserts
                # off this clock, so a register behind it samples an
                # asynchronous edge.
                foreach pattern $::scan_foreign_reset_synchronizers {
                    if {[string match $pattern [$driver getName]]} {
                        return 1
                    }
                }
                if {[regexp {^S?DFF|^SDF} [[$driver getMaster] getName]]} {
                    if {[flop_domain $driver] ne $domain} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend inputs [$input getNet]
                    }
                }
            }
        }
        set nets $inputs
    }
    return 0
}

# A chain may end on no synchronizer first stage, and on no pick loop
# register, since the last register also drives the wire to the scan output
# port. The first stages of a synchronizer word sit together, so the
# register nearest the end of a chain that may end it moves to its end.
proc chain_end_allowed {inst} {
    foreach pattern $::scan_end_avoid {
        if {[string match $pattern [$inst getName]]} {
            return 0
        }
    }
    return [expr {![synchronizer_first_stage $inst]}]
}

proc move_chain_end {strip} {
    set end_index [expr {[llength $strip] - 1}]
    while {$end_index >= 0 && ![chain_end_allowed [lindex $strip $end_index]]} {
        incr end_index -1
    }
    if {$end_index < 0} {
        error "scan: no register of a chain may end it"
    }
    return [concat [lreplace $strip $end_index $end_index] [list [lindex $strip $end_index]]]
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove the tie or buffer that drove a scan output in the netlist.
proc release_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            break
        }
        odb::dbNet_destroy $net
        set net "NULL"
        if {$driver ne ""} {
            set input [$driver findITerm A]
            if {$input ne "NULL" && $input ne ""} {
                set net [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
    }
}

proc flop_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
    return [lindex [$inst getLocation] 1]
}

# Flops of each domain are cut into equal vertical strips by x, one strip a
# chain, and each strip is ordered by y.
proc stitch_scan_chains {} {
    global scan_chains scan_host_chains scan_swap scan_balance reports
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_swap]

    set flops(core_clk) {}
    set flops(host_clk) {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        set domain [flop_domain $inst]
        if {![info exists flops($domain)]} {
            error "scan: [$inst getName] is clocked from '$domain', not from a clock port"
        }
        lappend flops($domain) $inst
    }

    set chains(host_clk) $scan_host_chains
    set chains(core_clk) {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain ni $scan_host_chains} {
            lappend chains(core_clk) $chain
        }
    }

    set lengths {}
    set report [open $reports/scan_chains.txt w]
    foreach domain {core_clk host_clk} {
        set members [lsort -command compare_x $flops($domain)]
        set count [llength $chains($domain)]
        set total [llength $members]
        set start 0
        for {set index 0} {$index < $count} {incr index} {
            set chain [lindex $chains($domain) $index]
            set end [expr {($index + 1) * $total / $count}]
            set strip [lsort -command compare_y [lrange $members $start [expr {$end - 1}]]]
            set start $end

            set strip [move_chain_end $strip]

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                [$block findBTerm "scan_in\[$chain\]"] connect $previous
            }
            foreach inst $strip {
                [$inst findITerm SI] connect $previous
                set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
            }
            set port [$block findBTerm "scan_out\[$chain\]"]
            release_port $port
            $port connect $previous

            lappend lengths [llength $strip]
            puts $report [format "chain %2d  %-8s  %5d flops" $chain $domain [llength $strip]]
        }
    }
    close $report

    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "scan: $scan_chains chains of $shortest to $longest flops"
    if {$longest > (1.0 + $scan_balance) * $shortest} {
        puts "scan: WARNING chain lengths differ by more than [expr {100 * $scan_balance}]%"
    }
}

proc compare_x {first second} {
    return [expr {[flop_x $first] - [flop_x $second]}]
}

proc compare_y {first second} {
    return [expr {[flop_y $first] - [flop_y $second]}]
}
