# ============================================================================
# place.tcl    placement, scan stitching and repair of the tile
# ============================================================================

source flow/settings
source flow/libraries.tcl
source flow/scan.tcl
source flow/vt_swap.tcl
source flow/scan_enable_tree.tcl

read_db $build/2_2_pdn.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains
check_constraints place

# ----------------------------------------------------------------------------
# Resize
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
build_scan_enable_tree
repair_design
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes 3 -skip_last_gasp

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Pick loop in SLVT
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set loop_pins {}
foreach group $loop_registers {
    lappend loop_pins {*}[get_pins "scheduler.${group}*/D"]
}
puts "place: [swap_late_cells $loop_margin 0 4 $loop_pins] pick loop cells in SLVT"

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

write_stage_summary place

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold.txt
report_design_area

write_db $build/3_place.odb
save_image -resolution 0.2 [file normalize $build/3_place.png]
