# ============================================================================
# report_targets.tcl    final database against the targets signoff omits
# ============================================================================

# Usage: openroad -no_init -exit scripts/report_targets.tcl with FLOW_BUILD
# set. Inputs come from TARGETS_ODB, TARGETS_SPEF_SLOW and POWER_TSV, and
# TARGETS_DAMAGE=<item> damages the loaded design first (slvt, clock,
# port, keepout, power), to show that the item fails.

source flow/settings

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(slvt_share_pct)          28.0
set target(core_clk_insertion_ns)   0.450
set target(core_clk_skew_ns)        0.105
set target(host_clk_insertion_ns)   0.350
set target(host_clk_skew_ns)        0.080
set target(port_offset_ns)          0.017
set target(m7_free_share_pct)       33.3
set target(fakeram_256x64_mw)       6.0
set target(fakeram7_256x32_mw)      6.0
set target(fakeregfile_64x64_mw)    3.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file   [input TARGETS_ODB       build/flow/6_final.odb]
set spef_slow  [input TARGETS_SPEF_SLOW build/flow/6_final.spef]
set power_tsv  [input POWER_TSV         build/signoff/vega_engine/power/instances.tsv]
set damage     [input TARGETS_DAMAGE    ""]

# The clock targets hold at the slow corner, and the port registers'
# offset at both. The report is light work and takes two threads.
set timing_corners {slow fast}
set threads 2
source flow/libraries.tcl
source flow/port_registers.tcl

set misses 0
set passes 0

proc judge {name figure limit unit relation} {
    global misses passes
    if {$figure eq ""} {
        puts [format "%-40s %12s %14s  FAIL (not measured)" $name "-" "$relation $limit $unit"]
        incr misses
        return
    }
    set met [expr {$relation eq "<=" ? $figure <= $limit : $figure >= $limit}]
    puts [format "%-40s %12s %14s  %s" $name "[format %.3f $figure] $unit" "$relation $limit $unit" [expr {$met ? "PASS" : "MISS"}]]
    if {$met} {
        incr passes
    } else {
        incr misses
    }
}

# Runs a script that prints its own PASS, MISS or FAIL lines, prints them,
# counts their verdicts, and counts the item as not measured if the script
# failed without a miss.
proc run_judging_script {command item} {
    global misses passes
    set failed [catch {exec {*}$command 2>@1} text]
    set text [string trimright [regsub {\n?child process exited abnormally$} $text ""]]
    puts $text
    foreach line [split $text "\n"] {
        if {[regexp {\s(PASS|MISS|FAIL)\M} $line -> verdict]} {
            if {$verdict eq "PASS"} {
                incr passes
            } else {
                incr misses
            }
        }
    }
    if {$failed && ![regexp {\s(MISS|FAIL)\M} $text]} {
        unmeasured $item "[lindex $command 1] failed"
    }
}

proc unmeasured {name reason} {
    global misses
    puts [format "%-40s %12s %14s  FAIL (%s)" $name "-" "" $reason]
    incr misses
}

if {![file exists $odb_file]} {
    puts "report_targets: no database at $odb_file"
    puts "TARGETS FAIL: nothing measured"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
puts "database  $odb_file"

# ----------------------------------------------------------------------------
# SLVT share of the placed standard cells
# ----------------------------------------------------------------------------

# Taps, fill and decap are of class WELLTAP or SPACER, and macros of class
# BLOCK, so the logic cells are CORE and the ties.
set logic_classes {CORE CORE_TIEHIGH CORE_TIELOW}

if {$damage eq "slvt"} {
    # databases written before the SLVT views joined the flow lack them
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
        read_lef -library $slvt_cell_lef
    }
    set swapped 0
    set logic 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in $logic_classes} {
            incr logic
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni $logic_classes || $swapped >= 0.30 * $logic} {
            continue
        }
        set twin [[ord::get_db] findMaster [regsub {_(R|L)$} [$master getName] _SL]]
        if {$twin ne "NULL" && [$twin getName] ne [$master getName]} {
            $inst swapMaster $twin
            incr swapped
        }
    }
    puts "damage    $swapped cells swapped to SLVT masters"
}

set count(R)     0
set count(L)     0
set count(SL)    0
set count(other) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $logic_classes || ![$inst isPlaced]} {
        continue
    }
    if {[regexp {_(R|L|SL)$} [$master getName] -> flavor]} {
        incr count($flavor)
    } else {
        incr count(other)
    }
}
set logic_cells [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]

if {$logic_cells == 0} {
    unmeasured slvt_share "no placed standard cells"
} else {
    foreach flavor {R L SL other} {
        set share($flavor) [expr {100.0 * $count($flavor) / $logic_cells}]
    }
    puts [format "cells     %d placed standard cells: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%, other %.1f%%" \
        $logic_cells $share(R) $share(L) $share(SL) $share(other)]
    judge slvt_share $share(SL) $target(slvt_share_pct) % <=
}

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------

read_constraints $func_sdc
if {[file exists $spef_slow]} {
    read_spef $spef_slow
    puts "parasitics $spef_slow"
} else {
    # The clock nets are estimated as clock wires on their layer, as the
    # tree stage does, only once the clocks are propagated; before, they
    # were estimated as signal wires and read about 120 ps early.
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $cts_wire_layer
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "parasitics estimated from placement, no SPEF at $spef_slow"
}
set_propagated_clock [all_clocks]

# Macro clock pins
set macro_pins {}
foreach master $macro_masters {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==$master"]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            lappend macro_pins $pin
        }
    }
}

if {$damage eq "clock"} {
    # The leaf buffer of the latest register becomes a hold delay cell. A
    # net delay set with set_assigned_delay crashed OpenSTA on this layout.
    set latest ""
    set latest_arrival -1e9
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$pin ni $macro_pins && $arrival ne "" && $arrival > $latest_arrival} {
            set latest $pin
            set latest_arrival $arrival
        }
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $latest] -filter "direction==output"]
    if {$driver eq ""} {
        error "report_targets: the latest register [get_full_name $latest] has no clock buffer to damage"
    }
    set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    $leaf swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    puts "damage    clock buffer [$leaf getName] before [get_full_name $latest] swapped to HB4xp67_ASAP7_75t_R"
}

if {$damage eq "port"} {
    # The leaf buffer of one port register becomes a hold delay cell.
    set inst [lindex [dict keys [pricer_port_registers]] 0]
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    $leaf swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    puts "damage    clock buffer [$leaf getName] before [$inst getName] swapped to HB4xp67_ASAP7_75t_R"
}

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------

# Figures are the late arrival of the rising clock edge at each sink, at
# the slow corner with the SDC's derates, less the edge's own time.
proc arrival_figures {pins edge} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            return {}
        }
        lappend arrivals [expr {($arrival - $edge) / 1000.0}]
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $low $mean $high [expr {$high - $low}]]
}

set unclocked 0
foreach pin $macro_pins {
    if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
    }
}
if {$unclocked > 0} {
    unmeasured macro_clock_pins "$unclocked macro clock pins reached by no clock"
}

foreach clock_name {core_clk host_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        unmeasured ${clock_name}_insertion "no clock $clock_name in $func_sdc"
        continue
    }
    set edge [expr {[lindex [$clock waveform] 0] * 1e12}]

    set groups(registers) {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {$pin ni $macro_pins} {
            lappend groups(registers) $pin
        }
    }
    set groups(macros) {}
    foreach pin $macro_pins {
        foreach reaching [get_property $pin clocks] {
            if {[get_property $reaching name] eq $clock_name} {
                lappend groups(macros) $pin
            }
        }
    }

    foreach group {registers macros} {
        set name ${clock_name}_$group
        if {[llength $groups($group)] == 0} {
            if {$group eq "registers"} {
                unmeasured ${name}_insertion "no register clock pins"
            } else {
                puts [format "clock     %-9s %-9s no clock pins" $clock_name $group]
            }
            continue
        }
        set figures [arrival_figures $groups($group) $edge]
        if {$figures eq ""} {
            unmeasured ${name}_insertion "a sink has no arrival"
            continue
        }
        lassign $figures low mean high spread
        puts [format "clock     %-9s %-9s %5d pins, arrival min %.3f mean %.3f max %.3f ns" \
            $clock_name $group [llength $groups($group)] $low $mean $high]
        if {$group eq "macros" && [llength $groups($group)] <= 4} {
            puts "clock     $clock_name macros: [join [lmap pin $groups($group) {get_full_name $pin}] {, }]"
        }
        judge ${name}_insertion $high $target(${clock_name}_insertion_ns) ns <=
        judge ${name}_skew $spread $target(${clock_name}_skew_ns) ns <=
    }
}

# ----------------------------------------------------------------------------
# Pricer port registers against the mean
# ----------------------------------------------------------------------------

# Each pricer port register must stay within the port offset of the mean
# arrival of all core_clk registers at every corner, so that routing can
# move it without breaking the port skew of sign-off. With both corners
# loaded, the late arrival is the slow corner's and the early one the fast
# corner's, each with its own derate.
set port_pins [lmap inst [dict keys [pricer_port_registers]] {get_pins [$inst getName]/CLK}]
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {$pin ni $macro_pins} {
        lappend register_pins $pin
    }
}
foreach {side corner} {max slow min fast} {
    set arrivals [lmap pin $register_pins {get_property $pin arrival_${side}_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offsets {}
    foreach pin $port_pins {
        lappend offsets [expr {[get_property $pin arrival_${side}_rise] - $mean}]
    }
    if {[llength $offsets] == 0} {
        unmeasured port_offset_$corner "no pricer port register found"
        continue
    }
    set low  [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts [format "ports     %-9s %5d port registers %+.1f to %+.1f ps from the mean of %d registers (%.1f ps)" \
        $corner [llength $offsets] $low $high [llength $register_pins] $mean]
    judge port_offset_$corner [expr {max(abs($low), abs($high)) / 1000.0}] $target(port_offset_ns) ns <=
}

# ----------------------------------------------------------------------------
# Free M7 tracks
# ----------------------------------------------------------------------------

set m7   [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set core [$block getCoreArea]
set track_positions {}
if {$grid ne "NULL"} {
    set track_positions [$grid getGridX]
}

if {$damage eq "keepout"} {
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7 && [$box xMin] >= [$core xMin]} {
            break
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach track $track_positions {
        if {$track >= $x} {
            break
        }
    }
    set net [odb::dbNet_create $block targets_damage]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m7 ROUTED
    $encoder addPoint $track [$core yMin]
    $encoder addPoint $track [expr {[$core yMin] + 20 * $dbu}]
    $encoder end
    puts [format "damage    20 um M7 wire at x %.3f um, inside a keep-out" [expr {double($track) / $dbu}]]
}

# Extent in x of every shape on M7: supply straps and their vias, signal
# wires and vias, fill and pins.
proc via_extents {via x} {
    global m7
    set extents {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m7} {
            lappend extents [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $extents
}

set extents {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend extents {*}[via_extents $via [lindex [$box getViaXY] 0]]
            } elseif {[$box getTechLayer] eq $m7} {
                lappend extents [list [$box xMin] [$box xMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set item [$shape cget -shape]
            if {[$item isVia]} {
                set via [$item getTechVia]
                if {$via eq "NULL"} {
                    set via [$item getVia]
                }
                lappend extents {*}[via_extents $via [lindex [$item getViaXY] 0]]
            } elseif {[$item getTechLayer] eq $m7} {
                lappend extents [list [$item xMin] [$item xMax]]
            }
        }
    }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $m7} {
        set rect [$fill getRect]
        lappend extents [list [$rect xMin] [$rect xMax]]
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend extents [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# Keep-out stripes are the M7 obstructions of the floorplan.
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}
set stripes [lsort -integer -index 0 $stripes]

# A track is taken when a shape overlaps the footprint of a minimum width
# wire on it.
set half [expr {[$m7 getWidth] / 2}]
set extents [lsort -integer -index 0 $extents]
set tracks 0
set free 0
set stripe_tracks 0
set stripe_taken 0
set next 0
set reach -1
set stripe 0
foreach x $track_positions {
    if {$x < [$core xMin] || $x > [$core xMax]} {
        continue
    }
    incr tracks
    set low  [expr {$x - $half}]
    set high [expr {$x + $half}]
    while {$next < [llength $extents] && [lindex $extents $next 0] < $high} {
        set reach [expr {max($reach, [lindex $extents $next 1])}]
        incr next
    }
    set taken [expr {$reach > $low}]
    if {!$taken} {
        incr free
    }
    while {$stripe < [llength $stripes] && [lindex $stripes $stripe 1] < $high} {
        incr stripe
    }
    if {$stripe < [llength $stripes] && [lindex $stripes $stripe 0] <= $low} {
        incr stripe_tracks
        incr stripe_taken $taken
    }
}

if {[$m7 getDirection] ne "VERTICAL" || $tracks == 0} {
    unmeasured m7_free_share "no vertical M7 track grid in the core"
} else {
    puts [format "M7        %d tracks in the core, %d free, %d shapes" $tracks $free [llength $extents]]
    puts [format "M7        %d keep-out stripes hold %d tracks (%.1f%% of the core's), %d of them taken" \
        [llength $stripes] $stripe_tracks [expr {100.0 * $stripe_tracks / $tracks}] $stripe_taken]
    judge m7_free_share [expr {100.0 * $free / $tracks}] $target(m7_free_share_pct) % >=
    if {[llength $stripes] == 0} {
        unmeasured m7_keepout_tracks_taken "no M7 keep-out stripe in the database"
    } else {
        judge m7_keepout_tracks_taken $stripe_taken 0 tracks <=
    }
}

# ----------------------------------------------------------------------------
# Macro power against budgets
# ----------------------------------------------------------------------------

set budgets {}
foreach master $macro_masters {
    lappend budgets $master=$target(${master}_mw)
}
set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend instances [$inst getName]=[[$inst getMaster] getName]
    }
}
set period [expr {[get_property [get_clocks core_clk] period] / 1000.0}]

# Whether the power file's macro figures hold the added budget: auto
# decides from the figures, yes or no fixes it once a sign-off run has shown.
set budget_in_file auto
set command [list python3 scripts/report_macro_power.py --tsv $power_tsv --library-dir $lib_dir \
    --period-ns $period --budget-in-file $budget_in_file --budgets {*}$budgets --instances {*}$instances]
if {$damage eq "power"} {
    lappend command --tamper
}
run_judging_script $command macro_power

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses > 0} {
    puts "TARGETS FAIL: $misses missed or not measured, $passes met"
    exit 1
}
puts "TARGETS PASS: all $passes met"
