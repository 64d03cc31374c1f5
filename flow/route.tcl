# ============================================================================
# route.tcl    detailed routing of the tile
# ============================================================================

source flow/settings
source flow/libraries.tcl
set_thread_count $route_threads

read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc

if {![grt::have_routes]} {
    error "route: the database carries no global routes"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $cts_route_layers
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -save_guide_updates \
    -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules, so this check finds
# nothing to repair. It runs so that a rule added to the kit would show.
check_antennas -report_file $reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type:} [exec cat $reports/route_drc.rpt]]]
}
set report [open $reports/route.txt w]
puts $report [format "router violations  %8d" $violations]
close $report
puts [exec cat $reports/route.txt]

write_db $build/5_2_route.odb
