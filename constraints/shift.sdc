# ============================================================================
# shift.sdc    scan shift mode constraints of the vega engine tile
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl
source constraints/core_clock.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]

set_clock_uncertainty -setup 60 [get_clocks {core_clk host_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk host_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan enable and test mode at 1. Every clock gate then passes
# its clock, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Shift also holds both resets inactive, because in test mode each reset pin
# reaches the synchronous resets of its flops directly.
set_case_analysis 1 [get_ports {core_rst_n host_rst_n}]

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

set core_inputs  [get_ports {pricer_request*_credit pricer_result* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {pricer_request*_valid pricer_request*_position* pricer_request*_node* pricer_request*_bump* pricer_request*_tag* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set host_inputs  [get_ports {ingress_tdata* ingress_tvalid ingress_tlast readout_tready scan_in[14] scan_in[15]}]
set host_outputs [get_ports {ingress_tready readout_tdata* readout_tvalid readout_tlast readout_tuser scan_out[14] scan_out[15]}]
set test_controls [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Core ports (core_clk)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Host ports (host_clk)
# ----------------------------------------------------------------------------

set host_outside [at_mean_arrival host_clk]

set_input_delay  {*}$host_outside -max 4000 $host_inputs
set_input_delay  {*}$host_outside -min 0    $host_inputs
set_output_delay {*}$host_outside -max 4000 $host_outputs
set_output_delay {*}$host_outside -min 0    $host_outputs

# ----------------------------------------------------------------------------
# Test controls and resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside 0 $test_controls
set_input_delay {*}$host_outside 0 $test_controls -add_delay
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$host_outside 0 [get_ports host_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The chains never cross domains. The functional crossings keep the bound of
# the functional mode and carry no hold check.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
