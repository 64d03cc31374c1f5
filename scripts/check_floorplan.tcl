# ============================================================================
# check_floorplan.tcl    placed design against floorplan and scan targets
# ============================================================================

# Usage: openroad -no_init -exit scripts/check_floorplan.tcl
# with FLOW_BUILD set. CHECK_DAMAGE=<item> damages the loaded design in
# memory first, to show that the item fails.

source flow/settings

set build    $::env(FLOW_BUILD)
set damage   [expr {[info exists ::env(CHECK_DAMAGE)] ? $::env(CHECK_DAMAGE) : ""}]
set failures 0
set open     0

# Rows of signoff/pending whose key has no colon belong to this script.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
            lappend pending $key
        }
    }
    close $file
}

proc result {key ok text} {
    global failures open pending
    if {$ok} {
        puts [format "PASS  %-28s %s" $key $text]
    } elseif {"check_floorplan.$key" in $pending} {
        puts [format "OPEN  %-28s %s (listed in signoff/pending)" $key $text]
        incr open
    } else {
        puts [format "FAIL  %-28s %s" $key $text]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Starting utilization and outline, from the floorplan database
# ----------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_1_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_w  [expr {double([$die dx]) / $dbu}]
set die_h  [expr {double([$die dy]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
if {$damage eq "utilization"} {
    set utilization [expr {$utilization * 1.2}]
}
result utilization [expr {abs($utilization - $start_utilization) <= 0.01}] \
    [format "%.1f%% of the core at the floorplan (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

if {$damage eq "outline"} {
    set die_w [expr {$die_w + 0.378}]
}
set aspect [expr {$die_w / $die_h}]
result outline [expr {abs($aspect - $aspect_ratio) <= 0.01 && abs($die_w - $die_width) < 0.001 && abs($die_h - $die_height) < 0.001}] \
    [format "die %.3f x %.3f um, aspect %.3f (target %.2f, frozen %.3f x %.3f um)" \
         $die_w $die_h $aspect $aspect_ratio $die_width $die_height]

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

read_db $build/3_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]

if {$damage eq "orientation"} {
    set inst [$block findInst "grid\[0\].bank.memory.macro"]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
}
if {$damage eq "pin_side"} {
    set pin [lindex [[$block findBTerm "pricer_request0_valid"] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [$die xMin] [$die yMin] [expr {[$die xMin] + 40}] [expr {[$die yMin] + 40}]
}
if {$damage eq "keepout"} {
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
        break
    }
}

# ----------------------------------------------------------------------------
# Macro orientation: the pin edge faces the channel of its pair
# ----------------------------------------------------------------------------

set wrong {}
set count 0
foreach {instance side} [concat $north_west_macros $south_west_macros $north_east_macros $south_east_macros] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL"} {
        lappend wrong "$instance missing"
        continue
    }
    incr count
    set expected [expr {$side eq "east" ? "MY" : "R0"}]
    set orient [$inst getOrient]
    if {!([string equal $orient $expected] || ($expected eq "R0" && $orient eq "MX") || ($expected eq "MY" && $orient eq "R180"))} {
        lappend wrong "$instance $orient, pins $side needs $expected"
    }
    if {![string equal [$inst getPlacementStatus] FIRM] && ![string equal [$inst getPlacementStatus] LOCKED]} {
        lappend wrong "$instance not fixed"
    }
}
result macro_orientation [expr {[llength $wrong] == 0 && $count == 17}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "$count row macros with their pins toward their channel"}]

# ----------------------------------------------------------------------------
# Channel density between facing macros
# ----------------------------------------------------------------------------

# Each facing pair's channel holds its bank or table logic and the hold
# buffers of its macro inputs, so it must keep room for them.
set channel_limit 0.90
set channels {}
foreach row [list $north_west_macros $south_west_macros $north_east_macros $south_east_macros] {
    foreach {first first_side second second_side} $row {
        if {$second eq ""} {
            continue
        }
        set left  [$block findInst [string map {[ \\[ ] \\]} $first]]
        set right [$block findInst [string map {[ \\[ ] \\]} $second]]
        if {$left eq "NULL" || $right eq "NULL"} {
            continue
        }
        set a [$left getBBox]
        set b [$right getBBox]
        lappend channels [list $first [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    }
}
foreach channel $channels {
    set used([lindex $channel 0]) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
        lassign $channel name x0 y0 x1 y1
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set used($name) [expr {$used($name) + double($dx) * $dy}]
        }
    }
}
set densest 0.0
set densest_name ""
set text {}
foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set density [expr {$used($name) / (double($x1 - $x0) * ($y1 - $y0))}]
    lappend text [format "%s %.0f%%" [lindex [split $name .] 0] [expr {100 * $density}]]
    if {$density > $densest} {
        set densest $density
        set densest_name $name
    }
}
if {$damage eq "channel"} {
    set densest 1.0
}
result channel_density [expr {[llength $channels] == 8 && $densest <= $channel_limit}] \
    [format "%d channels, densest %.0f%% beside %s (limit %.0f%%): %s" [llength $channels] [expr {100 * $densest}] $densest_name [expr {100 * $channel_limit}] [join $text ", "]]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_side {bterm die} {
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    return [lsort -unique $sides]
}

set wrong {}
set count 0
foreach {side patterns} [list west $west_pins east $east_pins south $south_pins] {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr count
                if {[pin_side $bterm $die] ne $side} {
                    lappend wrong "$name on [pin_side $bterm $die]"
                }
                break
            }
        }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
result pin_sides [expr {[llength $wrong] == 0 && $count == $signal_ports}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "$count of $signal_ports ports on their edges"}]

# ----------------------------------------------------------------------------
# M7 keep-outs: a third of the tracks of the die and of the core
# ----------------------------------------------------------------------------

# The broadcast crosses every tile, so the reservation is counted in M7
# tracks. A track counts when its whole wire lies inside a stripe that runs
# over the full height.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set half_wire [expr {[$m7 getWidth] / 2}]
set stripes {}
set short 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
        continue
    }
    lappend stripes [list [$box xMin] [$box xMax]]
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        incr short
    }
}
set tracks(die)       0
set tracks(core)      0
set reserved(die)     0
set reserved(core)    0
if {$m7_grid ne "NULL"} {
    foreach x [$m7_grid getGridX] {
        set inside 0
        foreach stripe $stripes {
            lassign $stripe left right
            if {$x - $half_wire >= $left && $x + $half_wire <= $right} {
                set inside 1
                break
            }
        }
        foreach {area box} [list die $die core $core] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                incr tracks($area)
                incr reserved($area) $inside
            }
        }
    }
}
if {$tracks(die) == 0 || $tracks(core) == 0} {
    result m7_keepouts 0 "no M7 tracks found in the block"
} else {
    set share_die  [expr {double($reserved(die)) / $tracks(die)}]
    set share_core [expr {double($reserved(core)) / $tracks(core)}]
    result m7_keepouts [expr {3 * $reserved(die) >= $tracks(die) && 3 * $reserved(core) >= $tracks(core) && $short == 0}] \
        [format "%d stripes, %d of %d die tracks (%.1f%%), %d of %d core tracks (%.1f%%), %d short of the full height" \
            [llength $stripes] $reserved(die) $tracks(die) [expr {100 * $share_die}] \
            $reserved(core) $tracks(core) [expr {100 * $share_core}] $short]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$damage eq "layers"} {
    set max_routing_layer M8
}

# M1 carries the cell pins and rails, so the router may start on M1 or M2.
# Nothing may go above M7.
result routing_layers [expr {$max_routing_layer eq "M7" && $min_routing_layer in {M1 M2} && $cts_route_layers eq "M4-M7"}] \
    "signal routing $min_routing_layer to $max_routing_layer, clocks $cts_route_layers (target within M1 to M7)"

# ----------------------------------------------------------------------------
# Scan chains: traced from each scan_in port through the scan data pins
# ----------------------------------------------------------------------------

source flow/scan.tcl


# The next scan flop, or the chain's output port, seen from a net through
# the buffers that repair put on it.
proc chain_successor {net chain} {
    set frontier [list $net]
    for {set level 0} {$level < 24 && [llength $frontier]} {incr level} {
        set following {}
        foreach net $frontier {
            foreach port [$net getBTerms] {
                if {[$port getName] eq "scan_out\[$chain\]"} {
                    return [list port $port]
                }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^BUF|^HB|^INV} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend following $out
                    }
                }
            }
        }
        set frontier $following
    }
    return {}
}

if {$damage eq "chains"} {
    set first [lindex [chain_successor [[$block findBTerm "scan_in\[3\]"] getNet] 3] 1]
    [$first findITerm SI] disconnect
}

set lengths {}
set wrong {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ends_on_port 0
    while {$length < 100000} {
        set successor [chain_successor $net $chain]
        if {[lindex $successor 0] eq "port"} {
            set ends_on_port 1
            break
        }
        if {[lindex $successor 0] ne "flop"} {
            break
        }
        set last [lindex $successor 1]
        incr length
        lappend domains [flop_domain $last]
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set domains [lsort -unique $domains]
    if {!$ends_on_port} {
        lappend wrong "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $domains] != 1} {
        lappend wrong "chain $chain spans [join $domains {, }]"
    }
    if {$last ne "" && [synchronizer_first_stage $last]} {
        lappend wrong "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set total    [tcl::mathop::+ {*}$lengths]

set flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        incr flops
    }
}
result scan_chains [expr {[llength $wrong] == 0 && [llength $lengths] == 16 && $total == $flops}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "16 chains in one domain each, $total of $flops scan flops"}]
result scan_balance [expr {$longest <= 1.10 * $shortest}] \
    [format "chain lengths %d to %d (%.1f%% apart, target 10%%)" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $failures failed, $open open"
if {$failures > 0} {
    exit 1
}
