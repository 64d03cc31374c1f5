# ============================================================================
# picture_database.tcl    database and geometry of the layout pictures
# ============================================================================

# The drawing script sets picture_odb_variable and picture_odb_default, the
# environment variable that can name another database and its default file.
set build       $::env(FLOW_BUILD)
set odb_file    [expr {[info exists ::env($picture_odb_variable)] ? $::env($picture_odb_variable) : "$build/$picture_odb_default"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$build/pictures"}]
file mkdir $picture_dir

set_thread_count 1
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]

proc microns {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
