# ============================================================================
# draw_clock_tree.tcl    clock trees of core_clk and host_clk by level
# ============================================================================

# Usage: openroad -no_init -exit scripts/draw_clock_tree.tcl with FLOW_BUILD
# set. PICTURE_ODB names another database, PICTURE_DIR another output folder.

set picture_odb_variable PICTURE_ODB
set picture_odb_default  6_final.odb
source scripts/picture_database.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $net
        }
    }
    return ""
}

proc center {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each clock net is kept with its level, counted from the port, the
# position of its driver, the pins of the clock cells that it drives and
# its sink pins. A load that drives no clock net is a sink.
set clocks {core_clk host_clk}
set nets    {}
set gates   {}
set buffers {}
set sinks   {}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "no port $clock"
    }
    set front [list [$port getNet] [center [$port getBBox]]]
    set level 0
    while {[llength $front] > 0} {
        set next {}
        foreach {net from} $front {
            set loads {}
            set leaves {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set at [center [$iterm getBBox]]
                set output [clock_output $inst]
                if {$output eq ""} {
                    lappend leaves $at
                    if {![[$inst getMaster] isBlock]} {
                        lappend sinks [$inst getBBox]
                    }
                } elseif {[string match ICG* [[$inst getMaster] getName]]} {
                    lappend loads $at
                    lappend gates $at
                    lappend next $output $at
                } else {
                    lappend loads $at
                    lappend buffers $clock [expr {$level + 1}] $at
                    lappend next $output $at
                }
            }
            lappend nets $clock $level $from $loads $leaves
        }
        set depth($clock) $level
        set front $next
        incr level
    }
    puts "$clock: $depth($clock) levels"
}
puts "clock nets [expr {[llength $nets] / 5}], gates [llength $gates], buffers [expr {[llength $buffers] / 3}], sinks [llength $sinks]"

# ----------------------------------------------------------------------------
# Drawing list
# ----------------------------------------------------------------------------

# Shade from the port color to the leaf color of a tree
proc shade {from to fraction} {
    scan $from "#%2x%2x%2x" red green blue
    scan $to "#%2x%2x%2x" red_end green_end blue_end
    return [format "#%02x%02x%02x" \
        [expr {round($red + ($red_end - $red) * $fraction)}] \
        [expr {round($green + ($green_end - $green) * $fraction)}] \
        [expr {round($blue + ($blue_end - $blue) * $fraction)}]]
}

set colors(core_clk) {#08306b #4292c6 #c6dbef}
set colors(host_clk) {#67000d #ef3b2c #fcbba1}

set legend_bottom -24.0

set list_file $picture_dir/clock_tree.txt
set out [open $list_file w]
puts $out "image 1000 1 -2 $legend_bottom [expr {$die_x + 2}] [expr {$die_y + 2}]"

puts $out "style macro - #b0b0b0 1"
puts $out "style sink #d0d0d0 #d0d0d0 1"
foreach clock $clocks {
    lassign $colors($clock) root last leaf
    puts $out "style $clock.leaf $leaf $leaf 1"
}
# Levels from dark to light, the first four drawn wider
foreach clock $clocks {
    lassign $colors($clock) root last leaf
    for {set level 0} {$level <= $depth($clock)} {incr level} {
        set color [shade $root $last [expr {double($level) / $depth($clock)}]]
        set width [expr {$level < 4 ? 2 : 1}]
        puts $out "style $clock.$level $color $color $width"
    }
}
puts $out "style gate #ffd700 #000000 1"
puts $out "style die - #000000 2"
puts $out "style label #000000 #000000 1"

puts $out "box die [microns $die]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "box macro [microns [$inst getBBox]]"
    }
}
foreach box $sinks {
    puts $out "box sink [microns $box]"
}

foreach {clock level from loads leaves} $nets {
    foreach to $leaves {
        puts $out "line $clock.leaf $from $to"
    }
}
foreach {clock level from loads leaves} $nets {
    foreach to $loads {
        puts $out "line $clock.$level $from $to"
    }
}
foreach {clock level at} $buffers {
    lassign $at x y
    puts $out [format "box %s.%d %.3f %.3f %.3f %.3f" $clock $level [expr {$x - 0.6}] [expr {$y - 0.6}] [expr {$x + 0.6}] [expr {$y + 0.6}]]
}
foreach at $gates {
    lassign $at x y
    puts $out [format "box gate %.3f %.3f %.3f %.3f" [expr {$x - 1.0}] [expr {$y - 1.0}] [expr {$x + 1.0}] [expr {$y + 1.0}]]
}

# Legend
set y -10.0
foreach clock $clocks {
    puts $out [format "text label 0 %.3f 3.0 l %s LEVEL 0 TO %d" [expr {$y + 0.5}] [string toupper $clock] $depth($clock)]
    set x 52.0
    for {set level 0} {$level <= $depth($clock)} {incr level} {
        puts $out [format "box %s.%d %.3f %.3f %.3f %.3f" $clock $level $x $y [expr {$x + 4}] [expr {$y + 4}]]
        set x [expr {$x + 4}]
    }
    set x 116.0
    puts $out [format "box %s.leaf %.3f %.3f %.3f %.3f" $clock $x $y [expr {$x + 4}] [expr {$y + 4}]]
    puts $out [format "text label %.3f %.3f 3.0 l TO SINKS" [expr {$x + 5.5}] [expr {$y + 0.5}]]
    set y [expr {$y - 9}]
}
set x 160.0
set y -10.0
foreach {style text} {gate "clock gate (ICG)" sink "sink (register or dummy load)"} {
    puts $out [format "box %s %.3f %.3f %.3f %.3f" $style $x $y [expr {$x + 4}] [expr {$y + 4}]]
    puts $out [format "text label %.3f %.3f 3.0 l %s" [expr {$x + 5.5}] [expr {$y + 0.5}] [string toupper $text]]
    set y [expr {$y - 9}]
}
close $out

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/render_picture.py $list_file $picture_dir/clock_tree.png
file delete $list_file
puts "wrote $picture_dir/clock_tree.png"
