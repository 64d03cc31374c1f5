# ============================================================================
# report_endpoint_classes.tcl    failing setup endpoints by unit and class
# ============================================================================

# Usage: openroad -no_init -exit scripts/report_endpoint_classes.tcl with
# FLOW_BUILD set, and CLASS_ODB for another database than the placed one.
# Prints the failing endpoints of the functional mode at SS, each counted
# once, by the unit of the endpoint and by start and end kind.

source flow/settings
source flow/libraries.tcl

set odb $build/3_place.odb
if {[info exists ::env(CLASS_ODB)]} {
    set odb $::env(CLASS_ODB)
}
read_db $odb
read_constraints $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Kinds of path ends
# ----------------------------------------------------------------------------

proc pin_kind {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 0} {
        return port
    }
    set cell [get_property $cells ref_name]
    if {[string match fake* $cell]} {
        return macro
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    return register
}

proc pin_unit {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 0} {
        regexp {^([a-z]+)_} [get_full_name $pin] -> prefix
        return "port:$prefix"
    }
    set unit [lindex [split [get_full_name $cells] .] 0]
    regsub {\\?\[[0-9]+\\?\]$} $unit {} unit
    return $unit
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
               -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]

array set count {}
array set worst {}
array set tns {}
set total 0
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set key "[pin_unit $end]|[pin_kind $start] -> [pin_kind $end]"
    if {![info exists count($key)]} {
        set count($key) 0
        set worst($key) 0.0
        set tns($key) 0.0
    }
    incr count($key)
    set worst($key) [expr {min($worst($key), $slack)}]
    set tns($key) [expr {$tns($key) + $slack}]
    incr total
}

puts [format "%-22s %-22s %9s %10s %12s" unit class endpoints "worst ps" "total ps"]
foreach key [lsort [array names count]] {
    lassign [split $key |] unit class
    puts [format "%-22s %-22s %9d %10.1f %12.1f" $unit $class $count($key) $worst($key) $tns($key)]
}
puts "failing setup endpoints at SS: $total"
if {$total > 0} {
    report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
}
