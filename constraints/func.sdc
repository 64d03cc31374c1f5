# ============================================================================
# func.sdc    functional mode constraints of the vega engine tile
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl
source constraints/core_clock.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name host_clk -period 2000 [get_ports host_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks host_clk]
set_clock_uncertainty -hold  10 [get_clocks {core_clk host_clk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set pricer_inputs  [get_ports {pricer_request*_credit pricer_result*}]
set pricer_outputs [get_ports {pricer_request*_valid pricer_request*_position* pricer_request*_node* pricer_request*_bump* pricer_request*_tag*}]
set host_inputs    [get_ports {ingress_tdata* ingress_tvalid ingress_tlast readout_tready}]
set host_outputs   [get_ports {ingress_tready readout_tdata* readout_tvalid readout_tlast readout_tuser}]

# The integration views are written without the drivers, since the top
# adds its own to every arc.
if {![info exists ::flow_view_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $pricer_inputs
}

set_load 10 [all_outputs]
set_load 4  $pricer_outputs

# ----------------------------------------------------------------------------
# Pricer lanes (core_clk, east edge)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 470 $pricer_inputs
set_input_delay  {*}$core_outside -min 0   $pricer_inputs
set_output_delay {*}$core_outside -max 470 $pricer_outputs
set_output_delay {*}$core_outside -min 0   $pricer_outputs

# ----------------------------------------------------------------------------
# Host streams (host_clk, west edge)
# ----------------------------------------------------------------------------

set host_outside [at_mean_arrival host_clk]

set_input_delay  {*}$host_outside -max 1100 $host_inputs
set_input_delay  {*}$host_outside -min 0    $host_inputs
set_output_delay {*}$host_outside -max 1100 $host_outputs
set_output_delay {*}$host_outside -min 0    $host_outputs

# ----------------------------------------------------------------------------
# Scan and test ports
# ----------------------------------------------------------------------------

# Chains 14 and 15 hold the host_clk flops, the others the core_clk flops.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set host_scan_in  [get_ports {scan_in[14] scan_in[15]}]
set host_scan_out [get_ports {scan_out[14] scan_out[15]}]
set test_controls [get_ports {scan_en test_mode}]

# The functional mode holds scan enable and test mode at 0. The
# implementation flow sets flow_scan_free to leave scan enable free, so that
# shift paths through the scan muxes and the clock gates also get hold
# repair. The chain ports are static in this mode and have their budget in
# the shift mode.
set_input_delay  {*}$core_outside -max 10 $core_scan_in
set_input_delay  {*}$core_outside -min 0  $core_scan_in
set_input_delay  {*}$host_outside -max 10 $host_scan_in
set_input_delay  {*}$host_outside -min 0  $host_scan_in
set_output_delay {*}$core_outside -max 10 $core_scan_out
set_output_delay {*}$core_outside -min 0  $core_scan_out
set_output_delay {*}$host_outside -max 10 $host_scan_out
set_output_delay {*}$host_outside -min 0  $host_scan_out

if {![info exists ::flow_scan_free]} {
    # functional mode: scan shift and test mode off
    set_case_analysis 0 $test_controls
} else {
    # Test mode only bypasses the reset synchronizers, and the shift mode
    # holds the resets, so the flow keeps it at 0 as well.
    set_case_analysis 0 [get_ports test_mode]
    set_input_delay {*}$core_outside 0 [get_ports scan_en]
    set_input_delay {*}$host_outside 0 [get_ports scan_en] -add_delay

    # Scan enable changes only between shift and capture, with idle shift
    # cycles around it, so its tree to every scan flop gets two core periods
    # and no hold check.
    set_max_delay [expr {2 * $core_clk_period}] -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n host_rst_n}]

set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$host_outside 0 [get_ports host_rst_n]

# Both resets assert asynchronously and are released through a reset
# synchronizer in each domain. Their paths are bounded to one core period
# and carry no hold check.
set_max_delay $core_clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every crossing goes through a Gray pointer and a two-stage synchronizer, or
# through FIFO storage whose pointer is synchronized after it. The paths are
# bounded to one core period, so that a pointer and its data arrive within
# one synchronizer cycle, and carry no hold check.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
