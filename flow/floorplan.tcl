# ============================================================================
# floorplan.tcl    outline, macro rows, keep-outs and pins
# ============================================================================

source flow/settings
source flow/libraries.tcl
source flow/scan.tcl

read_layout_views
read_verilog $build/1_synth.v
link_design $design
read_constraints $func_sdc
check_constraints synth

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

swap_scan_flops

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die is the frozen outline, and the core is inset by the margin.
set margin $core_margin
set width  $die_width
set height $die_height

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Instance names in the database carry escaped brackets.
proc database_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}
foreach group {north_west_macros south_west_macros north_east_macros south_east_macros} {
    set named {}
    foreach {name side} [set $group] {
        lappend named [database_name $name] $side
    }
    set $group $named
}
set context_macros [lmap name $context_macros {database_name $name}]

# A fakeram has its pins on its west edge in R0 and on its east edge in MY.
proc orientation {side} {
    return [expr {$side eq "east" ? "MY" : "R0"}]
}

proc macro_width {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: macro $name not found"
    }
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Width of a group: facing pins share a channel, and backs abut.
proc group_width {macros channel} {
    set width 0.0
    set previous ""
    foreach {name side} $macros {
        if {$previous eq "east" && $side eq "west"} {
            set width [expr {$width + $channel}]
        }
        set width [expr {$width + [macro_width $name]}]
        set previous $side
    }
    if {$previous eq "east"} {
        set width [expr {$width + $channel}]
    }
    return $width
}

proc place_group {macros channel x y} {
    set previous ""
    foreach {name side} $macros {
        if {$previous eq "east" && $side eq "west"} {
            set x [expr {$x + $channel}]
        }
        set x [expr {round($x / 0.054) * 0.054}]
        place_macro -macro_name $name -location [list $x $y] -orientation [orientation $side]
        set x [expr {$x + [macro_width $name]}]
        set previous $side
    }
}

set macro_row_height [macro_height [lindex $north_west_macros 0]]
set north_y [expr {floor(($core_top - $macro_row_height) / 0.27) * 0.27}]
set south_y $core_bottom

# Each placement snaps up to the site grid, so the east groups start one
# site a macro further west to stay inside the core.
set north_east_width [expr {[group_width $north_east_macros $grid_channel] + 0.054 * [llength $north_east_macros] / 2}]
set south_east_width [expr {[group_width $south_east_macros $grid_channel] + 0.054 * [llength $south_east_macros] / 2}]
set north_west_width [expr {[group_width $north_west_macros $table_channel] + 0.054 * [llength $north_west_macros] / 2}]
set south_west_width [expr {[group_width $south_west_macros $table_channel] + 0.054 * [llength $south_west_macros] / 2}]
set core_width [expr {$core_right - $core_left}]
foreach {row west east} [list north $north_west_width $north_east_width south $south_west_width $south_east_width] {
    if {$west + $east > $core_width} {
        error [format "floorplan: the %s macro row needs %.2f um, and the core is %.2f um wide" $row [expr {$west + $east}] $core_width]
    }
}

place_group $north_west_macros $table_channel $core_left $north_y
place_group $south_west_macros $table_channel $core_left $south_y
place_group $north_east_macros $grid_channel [expr {floor(($core_right - $north_east_width) / 0.054) * 0.054}] $north_y
place_group $south_east_macros $grid_channel [expr {floor(($core_right - $south_east_width) / 0.054) * 0.054}] $south_y

# The context macros stand back to back in the middle of the center band,
# lane 0 facing the lanes' logic and lane 1 facing the pricer edge.
set context_height [macro_height [lindex $context_macros 0]]
set context_width  [macro_width [lindex $context_macros 0]]
set context_y [expr {round(($core_bottom + $core_top - $context_height) / 2 / 0.27) * 0.27}]
set context_x [expr {round(($core_right - $grid_channel - 2 * $context_width) / 0.054) * 0.054}]
place_macro -macro_name [lindex $context_macros 0] -location [list $context_x $context_y] -orientation R0
place_macro -macro_name [lindex $context_macros 1] \
    -location [list [expr {$context_x + $context_width}] $context_y] -orientation MY

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "floorplan: macro [$inst getName] is not placed"
        }
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "floorplan: macros [$inst getName] and [$other getName] overlap"
        }
    }
}
puts "floorplan: [llength $macros] macros placed and legal"

# ----------------------------------------------------------------------------
# Scheduler region
# ----------------------------------------------------------------------------

# The pick loop's registers stay in one region at the core center, sized at
# a density below the tile's, so that the rev B guard later finds room beside
# them. Other cells may share the region.
set scheduler_registers {}
set loop_area 0.0
foreach inst [$block getInsts] {
    if {[string match $scheduler_pattern [$inst getName]]} {
        set master [$inst getMaster]
        lappend scheduler_registers $inst
        set loop_area [expr {$loop_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[llength $scheduler_registers] == 0} {
    error "floorplan: no register matches $scheduler_pattern"
}
set loop_side   [expr {sqrt($loop_area / $scheduler_density)}]
set loop_left   [expr {round((($core_left + $core_right - $loop_side) / 2) / 0.054) * 0.054}]
set loop_bottom [expr {round((($core_bottom + $core_top - $loop_side) / 2) / 0.27) * 0.27}]
set loop_right  [expr {$loop_left + ceil($loop_side / 0.054) * 0.054}]
set loop_top    [expr {$loop_bottom + ceil($loop_side / 0.27) * 0.27}]

set region [odb::dbRegion_create $block scheduler_loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($loop_left * $dbu)}] [expr {round($loop_bottom * $dbu)}] \
    [expr {round($loop_right * $dbu)}] [expr {round($loop_top * $dbu)}]
set group [odb::dbGroup_create $region scheduler_loop]
foreach inst $scheduler_registers {
    $group addInst $inst
}
puts [format "floorplan: %d scheduler registers in a region of %.1f x %.1f um" \
    [llength $scheduler_registers] [expr {$loop_right - $loop_left}] [expr {$loop_top - $loop_bottom}]]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# M7 keep-out stripes
# ----------------------------------------------------------------------------

# A third of the M7 tracks is left to the top's result broadcast, which
# crosses the tile from south to north.
set m7 [[$db getTech] findLayer M7]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set keepout_period [expr {$keepout_period_tracks * $m7_pitch}]
set keepout_width  [expr {$keepout_width_tracks * $m7_pitch}]
set keepouts 0
for {set x 0.0} {$x < $width} {set x [expr {$x + $keepout_period}]} {
    set right [expr {min($x + $keepout_width, $width)}]
    odb::dbObstruction_create $block $m7 \
        [expr {round($x * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($height * $dbu)}]
    incr keepouts
}
puts "floorplan: $keepouts M7 keep-out stripes of [format %.3f $keepout_width] um every [format %.3f $keepout_period] um"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Side pins stay within the center band, between the macro rows, and the
# south pins between the west and east macro groups.
set band_bottom [expr {$core_bottom + $macro_row_height + 2}]
set band_top    [expr {$north_y - 2}]
set gap_left  [expr {$core_left + $south_west_width + 1}]
set gap_right [expr {$core_right - $south_east_width - 1}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# The core clock enters at the middle of the south edge, on an M5 track,
# so that its trunk runs straight north to the root of the tree at the
# centre of the tile.
set clock_layer [[$db getTech] findLayer $pin_ver_layer]
set clock_grid  [$block findTrackGrid $clock_layer]
lassign [$clock_grid getGridPatternX 0] clock_origin clock_tracks clock_pitch
set clock_track [expr {round(($width / 2 * $dbu - $clock_origin) / double($clock_pitch))}]
set clock_x     [expr {($clock_origin + $clock_track * $clock_pitch) / double($dbu)}]
set clock_width [expr {[$clock_layer getWidth] / double($dbu)}]
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $clock_x 0.042] \
    -pin_size [list $clock_width 0.084] -force_to_die_boundary

set_io_pin_constraint -region "left:$band_bottom-$band_top" -pin_names [port_names $west_pins]
set_io_pin_constraint -region "right:$band_bottom-$band_top" -pin_names [port_names $east_pins]
set_io_pin_constraint -region "bottom:$gap_left-$gap_right" -pin_names [port_names $south_pins]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $reports/floorplan.txt w]
puts $report [format "die          %8.3f x %8.3f um" $width $height]
puts $report [format "core         %8.3f x %8.3f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $report [format "cell area    %10.1f um2" $cell_area]
puts $report [format "macro area   %10.1f um2" $macro_area]
puts $report [format "utilization  %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-42s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
puts [exec cat $reports/floorplan.txt]

write_db $build/2_1_floorplan.odb
