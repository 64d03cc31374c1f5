# ============================================================================
# revb.tcl    rev B starvation guard on the routed rev A tile
# ============================================================================

source flow/settings
source flow/libraries.tcl
source flow/vt_swap.tcl

set reva     $::env(REVA_BUILD)
set revb_v   $::env(REVB_SYNTH)
set python   [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set yosys    [expr {[info exists ::env(YOSYS)] ? $::env(YOSYS) : "yosys"}]
set eco_dir  $build/eco
file mkdir $eco_dir

read_db $reva/6_final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner $timing_corners {
    read_spef -corner $corner $reva/6_final.spef
}
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]

set report [open $reports/revb.txt w]
puts $report [format "rev A setup WNS slow   %10.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "rev A setup TNS slow   %10.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "rev A hold WNS fast    %10.1f ps" [sta::worst_slack -min -corner fast]]
close $report

# ----------------------------------------------------------------------------
# Netlist for the search
# ----------------------------------------------------------------------------

set dump [open $eco_dir/reva_netlist.tsv w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $dump "P\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
    }
}
foreach inst [$block getInsts] {
    set fields [list I [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend fields [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
    puts $dump [join $fields \t]
}
close $dump

# ----------------------------------------------------------------------------
# Search start loads and guard logic
# ----------------------------------------------------------------------------

# Every flavor's views are read, so that the search knows each cell that
# the database holds.
set search_libs [concat $cell_libs(slow) $lvt_cell_libs(slow) $slvt_cell_libs(slow) $macro_libs]
exec $python eco/find_nets.py --netlist $eco_dir/reva_netlist.tsv --revb $revb_v \
    --output $eco_dir/found.tsv {*}$search_libs >@ stdout 2>@ stderr

# The patch is simulated against the rev B synthesis before the database
# is touched, and the script stops on any register that differs.
exec $python eco/map_patch.py --found $eco_dir/found.tsv --folder $eco_dir --output $eco_dir/patch.tsv \
    --netlist $eco_dir/reva_netlist.tsv --revb $revb_v --yosys $yosys \
    --dont-use [join $synth_dont_use " "] --check-liberty {*}$search_libs -- {*}$cell_libs(slow) \
    >@ stdout 2>@ stderr

set rows {}
set stream [open $eco_dir/patch.tsv]
foreach line [split [string trim [read $stream]] \n] {
    lappend rows [split $line \t]
}
close $stream

# ----------------------------------------------------------------------------
# Fill and incremental routing
# ----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

set touched_nets {}
proc eco_net {name} {
    global block touched_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    dict set touched_nets $name $net
    return $net
}

# The guard cells and the copied gates sit in the pick loop and take the
# fastest flavor that the database holds.
proc fastest {master} {
    global db
    foreach flavor {SL L} {
        if {[regsub {_ASAP7_75t_[RLS]+$} $master _ASAP7_75t_$flavor twin] && [$db findMaster $twin] ne "NULL"} {
            return $twin
        }
    }
    return $master
}

set new_cells {}
foreach row $rows {
    if {[lindex $row 0] ni {C X}} {
        continue
    }
    set pins [lassign $row kind name master]
    set master [fastest $master]
    if {[$db findMaster $master] eq "NULL"} {
        error "revb: no master $master in the database"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend new_cells $inst
}

# load pins of the pointer of pick A that lead to the search
set moved_pins 0
foreach row $rows {
    if {[lindex $row 0] ne "W"} {
        continue
    }
    lassign $row kind name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net_name]
    incr moved_pins
}

# ----------------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------------

# A new cell starts at the mean of the placed pins on its nets, and cells
# that see only new cells follow their neighbours.
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
proc placed_mean {inst} {
    global new_names placed_x placed_y
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            set name [$neighbour getName]
            if {$name eq [$inst getName]} {
                continue
            }
            if {![dict exists $new_names $name]} {
                lassign [$neighbour getLocation] x y
            } elseif {[info exists placed_x($name)]} {
                set x $placed_x($name)
                set y $placed_y($name)
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set mean [placed_mean $inst]
        if {[llength $mean] == 2} {
            lassign $mean placed_x([$inst getName]) placed_y([$inst getName])
        }
    }
}
set sum_x 0
set sum_y 0
set count 0
foreach inst $new_cells {
    if {[info exists placed_x([$inst getName])]} {
        set sum_x [expr {$sum_x + $placed_x([$inst getName])}]
        set sum_y [expr {$sum_y + $placed_y([$inst getName])}]
        incr count
    }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# ----------------------------------------------------------------------------
# Starvation count flops
# ----------------------------------------------------------------------------

# The clock port above a tree net, through clock buffers only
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

# A leaf drives sinks only: no buffer or clock gate of the tree hangs on it,
# such as a delay cell of the latency balance.
proc sinks_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# The count flops join the chain after the nearest scheduler flop on an
# ungated core_clk leaf that drives sinks only, and take that flop's leaf,
# so that their shift paths see no skew of their own.
set chain_flop NULL
set chain_next NULL
set best 1e18
foreach inst [$block getInsts] {
    if {![string match "scheduler.*" [$inst getName]] || ![string match "SDFH*" [[$inst getMaster] getName]]} {
        continue
    }
    if {[ungated_root [[$inst findITerm CLK] getNet]] ne "core_clk" || [distance $inst $centre_x $centre_y] >= $best
        || ![sinks_only [[$inst findITerm CLK] getNet]]} {
        continue
    }
    foreach sink [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "SI" && [string match "SDFH*" [[[$sink getInst] getMaster] getName]]} {
            set chain_flop $inst
            set chain_next $sink
            set best [distance $inst $centre_x $centre_y]
        }
    }
}
if {$chain_flop eq "NULL"} {
    error "revb: no scan link of a scheduler flop to break"
}
set leaf [[$chain_flop findITerm CLK] getNet]
puts "revb: count flops on leaf [$leaf getName], chain after [$chain_flop getName]"

set scan_enable [[$chain_flop findITerm SE] getNet]
set scan_previous [[$chain_flop findITerm QN] getNet]
set chain_net $scan_previous
$chain_next disconnect
regsub {^SDFHx[0-9]+} [[$chain_flop getMaster] getName] SDFHx1 flop_name
set flop_master [$db findMaster $flop_name]
foreach row $rows {
    if {[lindex $row 0] ne "F"} {
        continue
    }
    lassign $row kind bit register next_name state_name
    set flop [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $register]]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm D] connect [eco_net $next_name]
    [$flop findITerm QN] connect [eco_net $state_name]
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_previous
    set scan_previous [eco_net $state_name]
    lappend new_cells $flop
    lassign [$chain_flop getLocation] placed_x([$flop getName]) placed_y([$flop getName])
}
dict set touched_nets [$scan_enable getName] $scan_enable
dict set touched_nets [$leaf getName] $leaf
dict set touched_nets [$chain_net getName] $chain_net
$chain_next connect $scan_previous
global_connect

# chain report of rev B, with the count flops in the chain of the flop
# that they follow, found by walking back to its scan input port
set net [[$chain_flop findITerm SI] getNet]
set chain_port ""
for {set step 0} {$step < 100000 && $chain_port eq ""} {incr step} {
    foreach bterm [$net getBTerms] {
        set chain_port [$bterm getName]
    }
    if {$chain_port ne ""} {
        break
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "revb: scan chain of [$chain_flop getName] has no driver"
    }
    if {[$driver findITerm SI] ne "NULL"} {
        set net [[$driver findITerm SI] getNet]
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {![regexp {^scan_in\[(\d+)\]$} $chain_port match chain_index]} {
    error "revb: scan chain of [$chain_flop getName] starts at $chain_port"
}
set count_flops [llength [lsearch -all -index 0 $rows F]]
set source [open $reva/reports/scan_chains.txt]
set target [open $reports/scan_chains.txt w]
foreach line [split [string trimright [read $source]] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops$} $line match index clock flops] && $index == $chain_index} {
        set line [format "chain %2d  %-8s %6d flops" $index $clock [expr {$flops + $count_flops}]]
    }
    puts $target $line
}
close $source
close $target

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every start cell is locked, so that only the new cells are legalized.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $new_cells {
    set name [$inst getName]
    if {![info exists placed_x($name)]} {
        set placed_x($name) $centre_x
        set placed_y($name) $centre_y
    }
    $inst setLocation [expr {int($placed_x($name))}] [expr {int($placed_y($name))}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach pair $held {
    lassign $pair inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The rev A router left cuts on pins of their own nets, which stop the
# incremental router with DRT-1231, so those nets are routed again.
source flow/pin_cuts.tcl
set cut_nets [nets_cut_on_pins $block $reports/revb_pin_cuts.txt]

dict for {name net} [dict merge $touched_nets $cut_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nets that keep their rev A wires, or are routed again on their rev A
# guides, keep their extracted parasitics. Only the nets that global
# routing changed take estimates. Estimates for every net, the clock tree
# included, read -44.3 ps of hold at FF on an untouched rev A path
# (scan_in[12]) that has +32.4 ps extracted.
# The parasitics are made again after the guard's launch is split below.
#
# Global routing gives a touched net no new route, and so no estimate, when
# it leaves the net on its rev A guides, as for a net that loses a load pin
# to the guard and gains a guard gate's pin close by. A touched net without
# a route takes the placement estimate (a Steiner tree of its pins), and a
# touched net with neither stops the script.
proc spef_net_names {file} {
    set names {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            dict set names [string map {\\ {}} [lindex [split $line] 1]] 1
        }
    }
    close $stream
    return $names
}

proc read_eco_parasitics {} {
    global eco_dir touched_nets reva timing_corners dropped estimated placed_only
    estimate_parasitics -global_routing -spef_file $eco_dir/estimate.spef
    set estimated [spef_net_names $eco_dir/estimate_[lindex $timing_corners 0].spef]

    set placed_only {}
    dict for {name net} $touched_nets {
        set key [string map {\\ {}} $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && ![dict exists $estimated $key]} {
            dict set placed_only $key 1
        }
    }
    if {[dict size $placed_only] > 0} {
        estimate_parasitics -placement -spef_file $eco_dir/placement.spef
        set placed [spef_net_names $eco_dir/placement_[lindex $timing_corners 0].spef]
        dict for {key value} $placed_only {
            if {![dict exists $placed $key]} {
                error "revb: touched net $key has no estimate"
            }
            dict set estimated $key 1
        }
        puts "revb: [dict size $placed_only] touched nets without a global route take the placement estimate: [dict keys $placed_only]"
    }

    # rev A nets kept, in the units and name map of its SPEF
    set source [open $reva/6_final.spef]
    set target [open $eco_dir/reva_kept.spef w]
    set names {}
    set keep 1
    set dropped 0
    while {[gets $source line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set key [lindex [split $line] 1]
            set name [string map {\\ {}} [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
            set keep [expr {![dict exists $estimated $name]}]
            incr dropped [expr {!$keep}]
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line match key name]} {
            dict set names $key $name
        }
        if {$keep} {
            puts $target $line
        }
        if {$line eq "*END"} {
            set keep 1
        }
    }
    close $source
    close $target

    # The estimates are written in fF and kohm, and the rev A SPEF counts in
    # pF and ohm.
    if {![regexp -line {^\*C_UNIT 1 PF$} [exec head -20 $reva/6_final.spef]]
        || ![regexp -line {^\*R_UNIT 1 OHM$} [exec head -20 $reva/6_final.spef]]} {
        error "revb: units of $reva/6_final.spef are not pF and ohm"
    }
    foreach corner $timing_corners {
        file copy -force $eco_dir/reva_kept.spef $eco_dir/parasitics_$corner.spef
        set target [open $eco_dir/parasitics_$corner.spef a]
        append_estimates $eco_dir/estimate_$corner.spef $target {}
        if {[dict size $placed_only] > 0} {
            append_estimates $eco_dir/placement_$corner.spef $target $placed_only
        }
        close $target
        read_spef -corner $corner $eco_dir/parasitics_$corner.spef
    }
}

# Appends the nets of an estimate (all of them, or those named in the dict
# only) to an open SPEF in pF and ohm.
proc append_estimates {estimate target only} {
    if {![regexp -line {^\*C_UNIT 1 FF$} [exec head -20 $estimate]]
        || ![regexp -line {^\*R_UNIT 1 KOHM$} [exec head -20 $estimate]]} {
        error "revb: units of $estimate are not fF and kohm"
    }
    set source [open $estimate]
    set keep 0
    set section ""
    while {[gets $source line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            lassign [split $line] word name cap
            set keep [expr {[dict size $only] == 0 || [dict exists $only [string map {\\ {}} $name]]}]
            set section ""
            set line [format "*D_NET %s %g" $name [expr {$cap * 1e-3}]]
        } elseif {$line in {*CONN *CAP *RES *END}} {
            set section $line
        } elseif {$keep && $section in {*CAP *RES}} {
            set fields [split $line]
            set scale [expr {$section eq "*CAP" ? 1e-3 : 1e3}]
            set line [join [lreplace $fields end end [format %g [expr {[lindex $fields end] * $scale}]]]]
        }
        if {$keep} {
            puts $target $line
        }
        if {$line eq "*END" && [dict size $only] > 0} {
            set keep 0
        }
    }
    close $source
}
read_eco_parasitics

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The guard lengthens the pick loop. Cells on paths below the swap margin
# take their SLVT twins, which keep every placement and wire, and each
# swapped cell counts against the 300 cells that the ECO may change.
set guard_setup [sta::worst_slack -max -corner slow]
# The guard's own paths before any swap: the worst path through an output
# of an added gate (design review J2). Every path of the added flops runs
# through one.
set guard_outputs {}
foreach inst $new_cells {
    if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend guard_outputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set guard_paths [find_timing_paths -path_delay max -corner slow -through [get_pins $guard_outputs] \
                     -group_path_count 1 -endpoint_path_count 1]
if {[llength $guard_paths] == 0} {
    error "revb: no timed path through the added cells"
}
set guard_path_setup [get_property [lindex $guard_paths 0] slack]
# ----------------------------------------------------------------------------
# Guard launch
# ----------------------------------------------------------------------------

# The guard's paths start at window registers whose outputs also drive rev A
# loads, and at a chain's end a scan port far away. A register that starts a
# guard path below split_start_margin keeps its loads with less than split_margin
# of slack, and a buffer beside it takes the others, so that the guard starts
# from a light output (the driver's sinks are split, as in "Post-route
# Agentic Checkpoint Tuning", section "Eighteen actions", fanout_opt). The
# moved loads each keep at least split_margin less the buffer's delay.
set split_margin       60
set split_start_margin 40
set split_buffer [$db findMaster [fastest BUFx4f_ASAP7_75t_SL]]
set split_count  0
set split_nets   {}
set split_names  {}

# Only the named cells move, every other cell is locked meanwhile.
proc legalize_alone {movable} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![dict exists $movable [$inst getName]]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach pair $held {
        lassign $pair inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}
# Up to eight rounds, each from the timing of the one before, over the paths
# through the added gates. The loads to move are chosen from the timing
# before any edit of the round.
for {set round 0} {$round < 8} {incr round} {
    set splits {}
    set starts {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $split_start_margin \
                      -through [get_pins $guard_outputs] -group_path_count 1000 -endpoint_path_count 1] {
        lappend starts [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    }
    foreach start [lsort -unique $starts] {
        if {$start eq "NULL" || [dict exists $new_names [$start getName]]
            || ![regexp {^SDF} [[$start getMaster] getName]]} {
            continue
        }
        foreach iterm [$start getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $split_nets [$net getName]]} {
                continue
            }
            dict set split_nets [$net getName] 1
            set moved {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
                set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
                if {$slack eq "" || $slack >= $split_margin} {
                    lappend moved $load
                }
            }
            if {[llength $moved] > 0} {
                lappend splits [list $start $net $moved]
            }
        }
    }
    if {[llength $splits] == 0} {
        break
    }
    global_route -start_incremental
    foreach split $splits {
        lassign $split start net moved
        set buffer [odb::dbInst_create $block $split_buffer guard_split_$split_count]
        set output [eco_net guard_split_net_$split_count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach load $moved {
            $load disconnect
            $load connect $output
        }
        dict set touched_nets [$net getName] $net
        lappend new_cells $buffer
        dict set new_names [$buffer getName] 1
        dict set split_names [$buffer getName] 1
        lassign [$start getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "revb: [$start getName] keeps [expr {[llength [$net getITerms]] - 2}] loads, guard_split_$split_count takes [llength $moved]"
        incr split_count
    }
    legalize_alone $split_names
    global_route -end_incremental
    read_eco_parasitics
}
puts [format "revb: %d guard launches split, setup WNS slow %.1f ps" $split_count [sta::worst_slack -max -corner slow]]

# ----------------------------------------------------------------------------
# Guard sizing
# ----------------------------------------------------------------------------

# The guard's gates come from synthesis at small drive strengths. Each added
# gate on a guard path below the swap margin takes the drive strength of its
# function and flavor that gives the worst guard path the most slack, judged
# one gate at a time from the worst path's start. The gates are new cells,
# so sizing them adds nothing to the count of changed cells.
proc guard_worst {} {
    global guard_outputs
    set paths [find_timing_paths -path_delay max -corner slow -through [get_pins $guard_outputs] \
                   -group_path_count 1 -endpoint_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

proc drive_variants {master} {
    global db synth_dont_use
    if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_[RLS]+)$} $master match stem flavor]} {
        return {}
    }
    set variants {}
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            set drive [string range $name [string length $stem] end-[string length $flavor]]
            if {$name eq $master || ![string match ${stem}*$flavor $name] || ![regexp {^x[0-9]+f?$} $drive]} {
                continue
            }
            set barred 0
            foreach pattern $synth_dont_use {
                set barred [expr {$barred || [string match $pattern $name]}]
            }
            if {!$barred} {
                lappend variants $name
            }
        }
    }
    return $variants
}

set sizing_start [guard_worst]
set sized {}
for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $swap_margin \
                   -through [get_pins $guard_outputs] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    # A path's points do not outlive a cell change, so the gates are named
    # first.
    set gates {}
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend gates [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set paths {}
    set changed 0
    foreach name $gates {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $new_names $name] || [regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        set start_master [[$inst getMaster] getName]
        set best_master $start_master
        set best_slack [guard_worst]
        foreach variant [drive_variants $start_master] {
            replace_cell [$inst getName] $variant
            set slack [guard_worst]
            if {$slack > $best_slack + 0.5} {
                set best_master $variant
                set best_slack $slack
            }
        }
        replace_cell [$inst getName] $best_master
        if {$best_master ne $start_master} {
            dict set sized [$inst getName] $best_master
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}
if {[dict size $sized] > 0} {
    global_route -start_incremental
    dict for {name master} $sized {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_nets [$net getName] $net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    legalize_alone $sized
    global_route -end_incremental
    read_eco_parasitics
}
set sizing_end [guard_worst]
puts [format "revb: %d guard gates sized, guard paths %.1f -> %.1f ps" [dict size $sized] $sizing_start $sizing_end]

set late {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $swap_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend late [get_full_name [$path pin]]
}
set swapped 0
if {[llength $late] > 0} {
    set swapped [swap_late_cells $swap_margin $swap_hold_reserve 4 [get_pins $late]]
}
set eco_cells [expr {[llength $new_cells] + $swapped}]
if {$eco_cells > 300} {
    error "revb: $eco_cells cells added or swapped, more than 300"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $reports/revb.txt a]
puts $report [format "cells added            %8d" [llength $new_cells]]
puts $report [format "guard launches split   %8d" $split_count]
puts $report [format "load pins moved        %8d" $moved_pins]
puts $report [format "nets touched           %8d" [dict size $touched_nets]]
puts $report [format "nets cut on a pin      %8d" [dict size $cut_nets]]
puts $report [format "nets estimated         %8d" [dict size $estimated]]
puts $report [format "rev A nets replaced    %8d" $dropped]
puts $report [format "guard setup WNS slow   %10.1f ps" $guard_setup]
puts $report [format "guard paths WNS slow   %10.1f ps" $guard_path_setup]
puts $report [format "guard gates sized      %8d" [dict size $sized]]
puts $report [format "guard paths sized      %10.1f ps" $sizing_end]
puts $report [format "cells swapped to SLVT  %8d" $swapped]
puts $report [format "cells added or swapped %8d" $eco_cells]
puts $report [format "placed setup WNS slow  %10.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "placed setup TNS slow  %10.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "placed setup WNS fast  %10.1f ps" [sta::worst_slack -max -corner fast]]
puts $report [format "placed hold WNS fast   %10.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "placed hold TNS fast   %10.1f ps" [sta::total_negative_slack -min -corner fast]]
puts $report [format "placed hold WNS slow   %10.1f ps" [sta::worst_slack -min -corner slow]]
close $report
puts [exec cat $reports/revb.txt]
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/revb_placed_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/revb_placed_hold.txt
report_parasitic_annotation -report_unannotated > $reports/revb_placed_annotation.txt
write_db $build/7_revb_placed.odb
