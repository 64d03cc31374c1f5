# ============================================================================
# cts_repair.tcl    scan order by clock leaf and timing repair after the tree
# ============================================================================

# A session of its own, started from the balanced tree: the chain edits
# must come before the resizer builds its view of the netlist.

source flow/settings
source flow/libraries.tcl
source flow/scan.tcl
source flow/scan_order.tcl

read_db $build/4_1_tree.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

estimate_parasitics -placement
restitch_scan_chains

# The new scan nets get their slew and capacitance repair before timing
# repair sees them. In cts-8 and cts-9 this repair came only after hold
# repair, which had ended at its margin (+8.0 ps in cts-9), and the tile
# then read -12.9 ps of hold at FF.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

write_stage_summary cts

report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/cts_hold.txt

write_db $build/4_cts.odb
