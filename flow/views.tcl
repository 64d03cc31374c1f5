# ============================================================================
# views.tcl    abstract and timing views for chip integration
# ============================================================================

# One corner a session: with several corners loaded the fast view would
# carry the slow corner's clock to output.

source flow/settings
set view_corner   $::env(VIEW_CORNER)
set timing_corners [list $view_corner]
source flow/libraries.tcl

read_db $build/6_final.odb

# The views leave the port drivers out, because the top's own drivers are
# added to every arc there.
set ::flow_view_without_drivers 1
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef $build/6_final.spef
set_propagated_clock [all_clocks]

# The timing model counts the source latency itself.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vega_engine_$view_corner $build/vega_engine_$view_corner.lib

# The abstract shows the tile's own shapes. The M7 keep-out blockages are
# dropped from this session first, because the top routes its broadcast
# through them.
if {$view_corner eq "slow"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        odb::dbObstruction_destroy $obstruction
    }
    write_abstract_lef $build/vega_engine.lef
}
