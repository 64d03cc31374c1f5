# ============================================================================
# synth.tcl    synthesis of the vega engine tile with yosys
# ============================================================================

yosys -import
source flow/settings

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Macros and kit cells are black boxes for elaboration.
foreach lib $macro_libs {
    read_liberty -lib $lib
}
foreach lib $cell_libs(slow) {
    read_liberty -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set blackboxes {}
foreach master [concat $macro_masters ICGx1_ASAP7_75t_R] {
    lappend blackboxes --blackboxed-module $master
}
read_slang --top $design {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -flatten -run :fine
# The generic gate mapping of synth is skipped, because its area script
# turns prefix adders into ripple chains that miss the period by 1 ns.
synth -top $design -run fine:check -noabc
chformal -remove

# Flop cells take the names of the registers that they drive.
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $cell_libs(slow) {
    lappend liberty -liberty $lib
}

dfflibmap -liberty [lindex $cell_libs(slow) end] {*}$dont_use
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load"
close $constraints

# Delay-driven mapping with sizing, without the restructuring passes that
# trade the adder trees for area.
set abc_script "+strash;map,-D,$synth_period;topo;buffer,-p;upsize,-D,$synth_period;dnsize,-D,$synth_period"
abc -D $synth_period -constr $build/abc.constr -script $abc_script {*}$liberty {*}$dont_use
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
