# ============================================================================
# report_clock_power.tcl    where the clock network's power goes
# ============================================================================

# Reads the final database and the per-instance power table that the
# sign-off command's power check writes (POWER_TSV, default
# build/signoff/vega_engine/power/instances.tsv: instance, cell, internal,
# switching and leakage watts on the workload), and sums the power of the
# clock network by class:
# - tree buffers (clkbuf*), dummy loads (clkload*), balance buffers
#   (clock_delay_*), clock gates (ICG cells), other cells that drive a clock
#   net (port buffers);
# - the same, split by the branch that each cell sits in: the nearest clock
#   gate above it, or the port of its clock when no gate is above it.
# A gate's branch counts as idle on the workload when its gate and the
# buffers below it draw less than a tenth of the mean branch.
# A cell's switching power is that of the net that it drives, so the
# switching power of the leaf buffers is the leaf nets' power.
# It fails if the table is missing, has an unparsed line, or names an
# instance that the database does not hold.

set build $::env(FLOW_BUILD)
set odb [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "$build/6_final.odb"}]
set tsv [expr {[info exists ::env(POWER_TSV)] ? $::env(POWER_TSV) : "build/signoff/vega_engine/power/instances.tsv"}]
if {![file exists $tsv]} {
    error "report_clock_power: no power table $tsv; run the sign-off command's power check first"
}
read_db $odb
set block [ord::get_db_block]

# power of each instance: internal switching leakage (W)
set lines [split [string trim [read [set f [open $tsv]]]] "\n"]
close $f
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "report_clock_power: unknown header in $tsv: [lindex $lines 0]"
}
foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        error "report_clock_power: unparsed line in $tsv: $line"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage] {
        if {![string is double -strict $value]} {
            error "report_clock_power: unparsed figure in $tsv: $line"
        }
    }
    set power($name) [list $internal $switching $leakage]
}
if {[array size power] == 0} {
    error "report_clock_power: $tsv holds no instance"
}

proc is_gate {inst} {
    string match "ICG*" [[$inst getMaster] getName]
}

proc cell_class {inst} {
    set name [$inst getName]
    if {[is_gate $inst]} { return gate }
    if {[string match "clkbuf*" $name]} { return tree }
    if {[string match "clkload*" $name]} { return load }
    if {[string match "clock_delay_*" $name]} { return balance }
    return other
}

# The clock network: every cell reached from a clock port through buffers,
# inverters and gates, by the clock pins it drives. Each cell is tagged
# with its branch (the nearest gate above, or the port).
set queue {}
foreach port {core_clk host_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "report_clock_power: no port $port"
    }
    lappend queue [list [$bterm getNet] $port]
}
array set branch {}
set registers 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net owner
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists branch($name)]} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set pin [[$iterm getMTerm] getName]
        set class [cell_class $inst]
        if {$class eq "other" && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            # a register or other clock sink
            continue
        }
        if {$class eq "gate" && $pin ne "CLK"} continue
        set branch($name) [expr {$class eq "gate" ? $name : $owner}]
        set kind($name) $class
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] $branch($name)]
            }
        }
    }
}

# sums by class
array set sum {}
foreach name [array names kind] {
    # the table names instances without the database's escapes
    set plain [string map {\\ {}} $name]
    if {![info exists power($plain)]} {
        error "report_clock_power: $plain is in the clock network but not in $tsv"
    }
    lassign $power($plain) internal switching leakage
    foreach {part value} [list internal $internal switching $switching leakage $leakage] {
        set key "$kind($name),$part"
        set sum($key) [expr {([info exists sum($key)] ? $sum($key) : 0.0) + $value}]
    }
    set key "$kind($name),count"
    set sum($key) [expr {([info exists sum($key)] ? $sum($key) : 0) + 1}]
    set total [expr {$internal + $switching + $leakage}]
    set owner $branch($name)
    set by_branch($owner) [expr {([info exists by_branch($owner)] ? $by_branch($owner) : 0.0) + $total}]
}

puts "report_clock_power: $odb with $tsv"
puts [format "%-10s %6s %10s %10s %10s %10s" class cells "internal" "switching" "leakage" "total mW"]
set all 0.0
foreach class {tree load balance gate other} {
    if {![info exists sum($class,count)]} {
        puts [format "%-10s %6d %10s %10s %10s %10s" $class 0 - - - -]
        continue
    }
    set t [expr {$sum($class,internal) + $sum($class,switching) + $sum($class,leakage)}]
    set all [expr {$all + $t}]
    puts [format "%-10s %6d %10.3f %10.3f %10.4f %10.3f" $class $sum($class,count) \
        [expr {$sum($class,internal) * 1e3}] [expr {$sum($class,switching) * 1e3}] \
        [expr {$sum($class,leakage) * 1e3}] [expr {$t * 1e3}]]
}
puts [format "%-10s %6d %43.3f" "network" [array size kind] [expr {$all * 1e3}]]

# by branch: ungated trees of each port, then the gates' branches
set gated {}
foreach owner [array names by_branch] {
    if {$owner in {core_clk host_clk}} {
        puts [format "branch %-28s %10.3f mW (no gate above)" $owner [expr {$by_branch($owner) * 1e3}]]
    } else {
        lappend gated [list $owner $by_branch($owner)]
    }
}
set gated [lsort -real -decreasing -index 1 $gated]
set gate_sum 0.0
foreach item $gated { set gate_sum [expr {$gate_sum + [lindex $item 1]}] }
set count [llength $gated]
if {$count} {
    set mean [expr {$gate_sum / $count}]
    set idle 0
    foreach item $gated {
        if {[lindex $item 1] < 0.1 * $mean} { incr idle }
    }
    puts [format "branches behind %d gates: %.3f mW, mean %.4f mW, %d idle on the workload (under a tenth of the mean)" \
        $count [expr {$gate_sum * 1e3}] [expr {$mean * 1e3}] $idle]
    puts "largest gated branches:"
    foreach item [lrange $gated 0 9] {
        puts [format "  %-40s %8.4f mW" [string map {\\ {}} [lindex $item 0]] [expr {[lindex $item 1] * 1e3}]]
    }
}
