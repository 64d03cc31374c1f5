# ============================================================================
# global_route.tcl    global routing on M1 to M7 with the M7 keep-outs
# ============================================================================

source flow/settings
source flow/libraries.tcl

read_db $build/4_cts.odb
read_constraints $func_sdc
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_route_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -congestion_report_file $reports/global_route_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
repair_antennas
set report [open $reports/global_route.txt w]
puts $report [format "setup WNS slow  %10.1f ps" [sta::worst_slack -max -corner slow]]
puts $report [format "setup TNS slow  %10.1f ps" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold WNS fast   %10.1f ps" [sta::worst_slack -min -corner fast]]
close $report
puts [exec cat $reports/global_route.txt]

write_db $build/5_1_global_route.odb
write_guides $build/5_1_global_route.guide
