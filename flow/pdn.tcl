# ============================================================================
# pdn.tcl    rails, macro straps and M7 straps of the tile
# ============================================================================

source flow/settings
source flow/libraries.tcl

read_db $build/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The M7 pair sits in the tracks left free between two keep-out stripes,
# half a strap width west of their middle. Offsets count from the core edge.
set m7 [[$db getTech] findLayer M7]
set m7_pitch       [expr {[$m7 getPitch] / double($dbu)}]
set keepout_period [expr {$keepout_period_tracks * $m7_pitch}]
set keepout_width  [expr {$keepout_width_tracks * $m7_pitch}]
set core_left      [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set free_width     [expr {$keepout_period - $keepout_width}]
set pair_width     [expr {2 * $m7_width + $m7_spacing}]
set m7_offset      [expr {$keepout_width + ($free_width - $pair_width) / 2 - $core_left}]
while {$m7_offset < 0} {
    set m7_offset [expr {$m7_offset + $keepout_period}]
}
set m7_offset [expr {round($m7_offset / 0.004) * 0.004}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $keepout_period -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule of the
# kit's deck, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros block M1 to M4 and have their supply pins on M4. The core
# grid's M5 straps at 5.4 um reached a context macro's pins through one or
# two straps and dropped 2.03% on VDD (signoff-8), so this grid adds M5
# straps of its own over each macro, tied to the M6 straps, and the M4 to
# M5 vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every supply pin is on its net.
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr floating
        }
    }
}
if {$floating > 0} {
    error "pdn: $floating supply pins are not connected"
}

# No M7 strap lies in a keep-out stripe.
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set left  [expr {[$box xMin] / double($dbu)}]
            set right [expr {[$box xMax] / double($dbu)}]
            set start [expr {fmod($left, $keepout_period)}]
            if {$start < $keepout_width || $start + ($right - $left) > $keepout_period} {
                error [format "pdn: %s strap at x = %.3f um lies in an M7 keep-out" $net $left]
            }
        }
    }
}

# The cells are not placed yet, so only the grid and the placed macros and
# taps are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_2_pdn.odb
