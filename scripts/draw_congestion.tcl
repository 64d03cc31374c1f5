# ============================================================================
# draw_congestion.tcl    global-route usage against capacity
# ============================================================================

# Usage: openroad -no_init -exit scripts/draw_congestion.tcl with FLOW_BUILD
# set. PICTURE_GRT_ODB names another global-route database, PICTURE_DIR
# another output folder.

source flow/settings

set picture_odb_variable PICTURE_GRT_ODB
set picture_odb_default  5_1_global_route.odb
source scripts/picture_database.tcl
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Usage and capacity by square
# ----------------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$odb_file has no global-route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set count_x [llength $grid_x]
set count_y [llength $grid_y]

# The database keeps for each gcell and layer the raw track count as its
# capacity, and as its usage the tracks taken by blockages, derating and
# wires together. The wires alone are therefore counted from the route
# guides, one track for every gcell edge crossed. The tracks free for wires
# are the capacity less the usage, plus the wires.
set square   4
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set pitch_x  [expr {[lindex $grid_x 1] - $origin_x}]
set pitch_y  [expr {[lindex $grid_y 1] - $origin_y}]
set low      [[$tech findLayer $min_routing_layer] getRoutingLevel]
set high     [[$tech findLayer $max_routing_layer] getRoutingLevel]

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
        lappend layers $layer
        set horizontal([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    }
}

# Wires from the guides
set guides 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        incr guides
        set name [[$guide getLayer] getName]
        if {![info exists horizontal($name)]} {
            continue
        }
        set box [$guide getBox]
        set first_x [expr {([$box xMin] - $origin_x) / $pitch_x}]
        set first_y [expr {([$box yMin] - $origin_y) / $pitch_y}]
        set last_x  [expr {min(([$box xMax] - 1 - $origin_x) / $pitch_x, $count_x - 1)}]
        set last_y  [expr {min(([$box yMax] - 1 - $origin_y) / $pitch_y, $count_y - 1)}]
        for {set x $first_x} {$x <= $last_x} {incr x} {
            for {set y $first_y} {$y <= $last_y} {incr y} {
                if {$horizontal($name) ? $x < $last_x : $y < $last_y} {
                    incr wires($name,[expr {$x / $square}],[expr {$y / $square}])
                }
            }
        }
    }
}

if {$guides == 0} {
    error "$odb_file has no route guides"
}

# Capacity left to wires. The totals by layer can be held against the
# final congestion report of the global router.
set overflow 0
foreach layer $layers {
    set name [$layer getName]
    set layer_wires 0
    set layer_free  0
    for {set x 0} {$x < $count_x} {incr x} {
        for {set y 0} {$y < $count_y} {incr y} {
            set usage    [$grid getUsage $layer $x $y]
            set capacity [$grid getCapacity $layer $x $y]
            if {$usage > $capacity} {
                incr overflow
            }
            set key $name,[expr {$x / $square}],[expr {$y / $square}]
            if {![info exists wires($key)]} {
                set wires($key) 0
            }
            if {![info exists free($key)]} {
                set free($key) $wires($key)
                incr layer_wires $wires($key)
                set layer_free [expr {$layer_free + $wires($key)}]
            }
            set free($key) [expr {$free($key) + $capacity - $usage}]
            set layer_free [expr {$layer_free + $capacity - $usage}]
        }
    }
    puts [format "%-4s wires %8d  free tracks %8.0f  %6.2f%%" $name $layer_wires $layer_free [expr {100.0 * $layer_wires / max($layer_free, 1)}]]
}
puts "gcell layers over capacity: $overflow"

# ----------------------------------------------------------------------------
# Drawing list
# ----------------------------------------------------------------------------

# Lower bound of each band in percent, its color and its legend text
set bands {
    40  #ffffb2 "40 to 60%"
    60  #fecc5c "60 to 75%"
    75  #fd8d3c "75 to 90%"
    90  #e31a1c "90 to 100%"
    100 #67000d "100% and more"
}

set legend_bottom -24.0

set list_file $picture_dir/congestion.txt
set out [open $list_file w]
puts $out "image 1000 2 -2 $legend_bottom [expr {$die_x + 2}] [expr {$die_y + 2}]"
foreach {lower color text} $bands {
    puts $out "style band$lower $color $color 1"
}
puts $out "style macro - #000000 1"
puts $out "style keepout - #707070 1"
puts $out "style die - #000000 2"
puts $out "style label #000000 #000000 1"

puts $out "box die [microns $die]"

set squares [dict create]
for {set x 0} {$x < $count_x} {incr x $square} {
    for {set y 0} {$y < $count_y} {incr y $square} {
        set key [expr {$x / $square}],[expr {$y / $square}]
        set worst 0.0
        foreach direction {0 1} {
            set used 0
            set left 0
            foreach layer $layers {
                set name [$layer getName]
                if {$horizontal($name) == $direction} {
                    incr used $wires($name,$key)
                    set left [expr {$left + $free($name,$key)}]
                }
            }
            if {$left > 0} {
                set worst [expr {max($worst, 100.0 * $used / $left)}]
            } elseif {$used > 0} {
                set worst 1000.0
            }
        }
        set style ""
        foreach {lower color text} $bands {
            if {$worst >= $lower} {
                set style band$lower
            }
        }
        if {$style eq ""} {
            continue
        }
        dict incr squares $style
        set x_max [expr {$x + $square < $count_x ? [lindex $grid_x [expr {$x + $square}]] : [$die xMax]}]
        set y_max [expr {$y + $square < $count_y ? [lindex $grid_y [expr {$y + $square}]] : [$die yMax]}]
        puts $out [format "box %s %.3f %.3f %.3f %.3f" $style \
            [expr {double([lindex $grid_x $x]) / $dbu}] [expr {double([lindex $grid_y $y]) / $dbu}] \
            [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
    }
}
puts "squares by band: $squares"

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        puts $out "box keepout [microns $box]"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "box macro [microns [$inst getBBox]]"
    }
}

# Legend
set x 0.0
set y -10.0
foreach {lower color text} $bands {
    puts $out [format "box band%d %.3f %.3f %.3f %.3f" $lower $x $y [expr {$x + 4}] [expr {$y + 4}]]
    puts $out [format "text label %.3f %.3f 3.0 l %s" [expr {$x + 5.5}] [expr {$y + 0.5}] [string toupper $text]]
    set x [expr {$x + 42}]
}
set square_size [expr {double([lindex $grid_x $square] - [lindex $grid_x 0]) / $dbu}]
puts $out [format "text label 0 %.3f 3.0 l %s" [expr {$y - 8.5}] \
    [string toupper "wires over free tracks of the worse direction, [[lindex $layers 0] getName] to [[lindex $layers end] getName], in squares of $square_size um. gcell layers over capacity $overflow"]]
close $out

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/render_picture.py $list_file $picture_dir/congestion.png
file delete $list_file
puts "wrote $picture_dir/congestion.png"
