# ============================================================================
# place.tcl    placement, scan stitching and repair of the tile
# ============================================================================

source flow/settings
source flow/libraries.tcl
source flow/scan.tcl
source flow/vt_swap.tcl
source flow/port_registers.tcl
source flow/scan_enable_tree.tcl

read_db $build/2_2_pdn.odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use

# ----------------------------------------------------------------------------
# Pricer port registers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set pin_heights [pricer_port_registers]

# Rows that reach the east edge end at their end cap, and a register column
# is one width of the widest port register.
set column_width 0
dict for {inst heights} $pin_heights {
    set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
}
set row_ends [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box xMax] == [[$block getCoreArea] xMax]} {
        dict set row_ends [$box yMin] [$box xMin]
    }
}
set slots {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![dict exists $row_ends [$box yMin]]} {
        continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    for {set column 0} {$column < $port_register_columns} {incr column} {
        set x [expr {$origin + ([dict get $row_ends [$box yMin]] - ($column + 1) * $column_width - $origin) / $site * $site}]
        lappend slots [list $x [$box yMin] [$row getOrient] [expr {[$box yMin] + [$box dy] / 2}]]
    }
}

# Each register, in the order of its pins along the edge, takes the free
# slot nearest to them.
set edge_x [[$block getCoreArea] xMax]
set order {}
dict for {inst heights} $pin_heights {
    lappend order [list $inst [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]]
}
set taken [dict create]
foreach entry [lsort -integer -index 1 $order] {
    lassign $entry inst target
    set best ""
    set best_cost 1e18
    foreach slot $slots {
        lassign $slot x y orient centre
        set cost [expr {$edge_x - $x + abs($centre - $target)}]
        if {$cost < $best_cost && ![dict exists $taken $x,$y]} {
            set best $slot
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "place: no slot left at the east edge for [$inst getName]"
    }
    lassign $best x y orient
    dict set taken $x,$y 1
    place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient -status FIRM
}
puts "place: [dict size $pin_heights] pricer port registers fixed at the east edge"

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
report_checks -path_delay max -corner slow -from [get_ports -filter "direction==input" pricer_*] > $reports/place_ports.txt
report_checks -path_delay max -corner slow -to [get_ports -filter "direction==output" pricer_*] >> $reports/place_ports.txt
report_design_area

write_db $build/3_place.odb
save_image -resolution 0.2 [file normalize $build/3_place.png]
