# ============================================================================
# report_region_fill.tcl    how the cells fill the scheduler region
# ============================================================================

# Reads the placed database (REGION_ODB, default the placement stage's) and
# prints, for each region of the floorplan, its box, its group's members,
# the cells inside it that are not members, and the cell area of members and
# of other cells over 8 x 8 bins of the region, as a fraction of each bin,
# the top row first. It fails if the database has no region.

set build $::env(FLOW_BUILD)
set odb [expr {[info exists ::env(REGION_ODB)] ? $::env(REGION_ODB) : "$build/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bins 8

set regions [$block getRegions]
if {[llength $regions] == 0} {
    error "report_region_fill: $odb has no region"
}
foreach region $regions {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        error "report_region_fill: region [$region getName] has [llength $boxes] boxes, one is read"
    }
    set box [lindex $boxes 0]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set members 0
    foreach group [$region getGroups] {
        incr members [llength [$group getInsts]]
    }
    puts [format "region %s (%s): %.3f %.3f %.3f %.3f um, %d members" \
        [$region getName] [$region getRegionType] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $members]

    set bin_w [expr {($x1 - $x0) / double($bins)}]
    set bin_h [expr {($y1 - $y0) / double($bins)}]
    array unset area
    set inside_members 0
    set inside_others 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set cx [expr {$x + [$master getWidth] / 2}]
        set cy [expr {$y + [$master getHeight] / 2}]
        if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
        set group [$inst getGroup]
        set kind [expr {$group ne "NULL" && [[$group getRegion] getName] eq [$region getName] ? "member" : "other"}]
        if {$kind eq "member"} { incr inside_members } else { incr inside_others }
        set key "$kind,[expr {int(($cx - $x0) / $bin_w)}],[expr {int(($cy - $y0) / $bin_h)}]"
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set area($key) [expr {([info exists area($key)] ? $area($key) : 0.0) + $cell_area}]
    }
    puts "cells inside: $inside_members members, $inside_others others"
    puts "cell area per bin, members / others, top row first"
    set bin_area [expr {$bin_w * $bin_h / double($dbu * $dbu)}]
    for {set row [expr {$bins - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $bins} {incr column} {
            set m [expr {[info exists area(member,$column,$row)] ? $area(member,$column,$row) : 0.0}]
            set o [expr {[info exists area(other,$column,$row)] ? $area(other,$column,$row) : 0.0}]
            append line [format " %4.2f/%4.2f" [expr {$m / $bin_area}] [expr {$o / $bin_area}]]
        }
        puts $line
    }
}
