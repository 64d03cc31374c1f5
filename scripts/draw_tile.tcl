# ============================================================================
# draw_tile.tcl    routed tile with macros and cells by unit
# ============================================================================

# Usage: openroad -no_init -exit scripts/draw_tile.tcl with FLOW_BUILD set.
# PICTURE_ODB names another database, PICTURE_DIR another output folder.

set picture_odb_variable PICTURE_ODB
set picture_odb_default  6_final.odb
source scripts/picture_database.tcl

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Unit, color, legend text and instance name patterns. The reset and
# handshake synchronizers of both clock domains count as host side.
set units {
    host      #4e79a7 "host side"        {ingress_fifo.* ingress_guard.* *_sync.*}
    decoder   #f28e2b "decoder"          {decoder.*}
    walker    #e15759 "walker"           {walker.*}
    scheduler #76b7b2 "scheduler"        {scheduler.*}
    requests  #59a14f "request stage"    {requests.*}
    lanes     #edc948 "difference lanes" {lane0.* lane1.*}
    crossbar  #b07aa1 "crossbar"         {crossbar.*}
    grid      #ff9da7 "grid banks"       {grid*}
    readout   #9c755f "readout"          {readout.* readout_fifo.* readout_guard.*}
}

proc unit_of_name {name} {
    foreach {unit color text patterns} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

# Registers, clock gates and macros keep their unit in the name
set cells  {}
set macros {}
set front  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
    set name  [$inst getName]
    set found [unit_of_name $name]
    if {$found ne ""} {
        set unit($name) $found
        lappend front $inst
    }
}
puts "named by unit: [array size unit] of [llength $cells] cells and [llength $macros] macros"

# ----------------------------------------------------------------------------
# Cells by connection
# ----------------------------------------------------------------------------

# An unnamed cell joins the unit of the nearest named cell or macro,
# counted in cells along its fan-in and fan-out and searched breadth first
# from every named instance at once. Clock nets are not followed, so the
# clock buffers and the dummy loads of the tree stay without a unit.
while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
        set label $unit([$inst getName])
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] == $output} {
                    continue
                }
                set neighbor [$other getInst]
                set neighbor_name [$neighbor getName]
                if {![info exists unit($neighbor_name)]} {
                    set unit($neighbor_name) $label
                    lappend next $neighbor
                }
            }
        }
    }
    set front $next
}
puts "with a unit: [array size unit] of [expr {[llength $cells] + [llength $macros]}]"

# ----------------------------------------------------------------------------
# Drawing list
# ----------------------------------------------------------------------------

set legend_bottom -33.0

set list_file $picture_dir/tile.txt
set out [open $list_file w]
puts $out "image 1000 2 -2 $legend_bottom [expr {$die_x + 2}] [expr {$die_y + 2}]"

puts $out "style other #c8c8c8 #c8c8c8 1"
foreach {name color text patterns} $units {
    puts $out "style $name $color $color 1"
}
puts $out "style macro #ffffff #000000 2"
puts $out "style keepout - #8c8c8c 1"
puts $out "style die - #000000 2"
puts $out "style pin #000000 #000000 1"
puts $out "style label #000000 #000000 1"

puts $out "box die [microns $die]"

foreach inst $cells {
    set name [$inst getName]
    set style [expr {[info exists unit($name)] ? $unit($name) : "other"}]
    puts $out "box $style [microns [$inst getBBox]]"
}

# M7 keep-out stripes
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        puts $out "box keepout [microns $box]"
    }
}

# Signal pins, enlarged to be seen
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [format "box pin %.3f %.3f %.3f %.3f" [expr {$x - 0.6}] [expr {$y - 0.6}] [expr {$x + 0.6}] [expr {$y + 0.6}]]
}

# Macros by function
set functions {
    {walker.list_bank\[(\d)\]}      "list %s"
    {walker.directory_memory}       "directory"
    {requests.table_bank\[(\d)\]}   "position table %s"
    {grid\[(\d)\]}                  "grid %s"
    {lane(\d).context_memory}       "context %s"
}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set text ""
    foreach {pattern format} $functions {
        if {[regexp "^$pattern" $name -> index]} {
            set text [format $format $index]
            break
        }
    }
    if {$text eq ""} {
        error "macro $name has no function in the picture"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out "box macro [microns $box]"
    puts $out [format "text label %.3f %.3f 3.0 v %s" $x $y [string toupper $text]]
}

# Legend
set entries {}
foreach {name color text patterns} $units {
    lappend entries $name $text
}
lappend entries other "clock tree" macro "macro" keepout "M7 keep-out" pin "pin"
set x 0.0
set y -10.0
foreach {style text} $entries {
    puts $out [format "box %s %.3f %.3f %.3f %.3f" $style $x $y [expr {$x + 4}] [expr {$y + 4}]]
    puts $out [format "text label %.3f %.3f 3.0 l %s" [expr {$x + 5.5}] [expr {$y + 0.5}] [string toupper $text]]
    set x [expr {$x + 42}]
    if {$x > $die_x - 30} {
        set x 0.0
        set y [expr {$y - 9}]
    }
}
close $out

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/render_picture.py $list_file $picture_dir/tile.png
file delete $list_file
puts "wrote $picture_dir/tile.png"
