# ============================================================================
# repair.tcl    timing repair on the routed tile
# ============================================================================

# The repair follows the validation-gated local repair of "PACT: Post-route
# Agentic Checkpoint Tuning for FPGA Timing Closure" (sections "How one
# trial works" and "Validate under the original constraints"): the routed
# database is only read, the repair is routed in this session, and its
# result is kept only when the router ends without a violation. Otherwise
# the routed database goes on unchanged. The stage runs also when timing is
# met, because slew and capacitance limits are repaired here as well.

source flow/settings
source flow/libraries.tcl
source flow/vt_swap.tcl
set_thread_count $route_threads

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner $timing_corners {
    read_spef -corner $corner $build/5_2_route.spef
}
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

set block [ord::get_db_block]

set setup_before [sta::worst_slack -max -corner slow]
set hold_before  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
# The timer's fanout count crashed on the routed database of grt-11
# (signal 11 in CheckFanouts), so only slew and capacitance are counted
# here. The finishing stage reports fanout.
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

set report [open $reports/repair.txt w]
puts $report [format "before setup WNS slow  %10.1f ps" $setup_before]
puts $report [format "before setup TNS slow  %10.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "before hold WNS fast   %10.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "before hold TNS fast   %10.1f ps" [sta::total_negative_slack -min -corner fast]]
puts $report [format "before electrical      %8d" $electrical_before]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/repair_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/repair_hold_before.txt

# Late paths first take their SLVT twins, as in the swap stage, which
# keeps every wire. The routed tile of signoff-7 went from -52.0 to
# +23.5 ps that way, with no router pass.
if {$setup_before < 0 && $hold_before >= 0 && $electrical_before == 0 && ![info exists ::env(REPAIR_ALWAYS)]} {
    set swapped [swap_late_cells $swap_margin $swap_hold_reserve 4]
    set setup_before [sta::worst_slack -max -corner slow]
    set hold_before  [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    set report [open $reports/repair.txt a]
    puts $report [format "cells swapped to SLVT  %8d" $swapped]
    puts $report [format "swapped setup WNS slow %10.1f ps" $setup_before]
    puts $report [format "swapped hold WNS       %10.1f ps" $hold_before]
    close $report
}

# A routed tile with no setup, hold, slew or capacitance miss goes on
# without a router pass, which covers the whole tile however small the
# change. REPAIR_ALWAYS forces the repair.
if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0 && ![info exists ::env(REPAIR_ALWAYS)]} {
    set report [open $reports/repair.txt a]
    puts $report "no miss, the routed database goes on with its wires unchanged"
    close $report
    write_db $build/5_3_repair.odb
    puts [exec cat $reports/repair.txt]
    exit 0
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Places, masters and pin counts before the repair, to find the nets that
# it changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# The scan enable tree ends at every scan flop, and its last stages break
# the slew limit once routed.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -skip_last_gasp
# The buffer limit keeps the change local. Reaching it stops the command
# with RSZ-0060, and the repair goes on with what it inserted.
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
    puts "repair: hold repair stopped: $message"
}
set_dont_use $hold_cells

# The nets of the new hold buffers have no extracted parasitics. They are
# estimated from placement, and slew and capacitance repaired once more.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# The nets of new, moved and resized cells lose their wires. So do the nets
# with wire cuts on their own pins, which stop the incremental router with
# DRT-1231 (flow/pin_cuts.tcl). With REPAIR_FULL_REROUTE set every signal
# net is routed again.
source flow/pin_cuts.tcl
set rerouted 0
if {[info exists ::env(REPAIR_FULL_REROUTE)]} {
    set nets [$block getNets]
} else {
    set changed [nets_cut_on_pins $block $reports/repair_pin_cuts.txt]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] != [llength [$net getITerms]]} {
            dict set changed [$net getName] $net
        }
    }
    set nets [dict values $changed]
}
foreach net $nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "repair: $rerouted nets routed again"
global_route -end_incremental

if {[catch {detailed_route -output_drc $reports/repair_drc.rpt -verbose 1} message]} {
    error "repair: detailed routing stopped: $message"
}

# ----------------------------------------------------------------------------
# Validation
# ----------------------------------------------------------------------------

# A missing report counts as a failed route.
if {![file exists $reports/repair_drc.rpt]} {
    error "repair: the router wrote no violation report"
}
set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/repair_drc.rpt]]]
set report [open $reports/repair.txt a]
puts $report [format "nets routed again      %8d" $rerouted]
puts $report [format "router violations      %8d" $violations]
close $report

if {$violations == 0} {
    write_db $build/5_3_repair.odb
} else {
    puts "repair: $violations router violations, the routed database goes on unchanged"
    file copy -force $build/5_2_route.odb $build/5_3_repair.odb
}
puts [exec cat $reports/repair.txt]
