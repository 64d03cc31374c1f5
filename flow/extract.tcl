# ============================================================================
# extract.tcl    parasitics of the routed tile
# ============================================================================

source flow/settings
source flow/libraries.tcl

read_db $build/5_2_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_2_route.spef
