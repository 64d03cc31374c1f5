# ============================================================================
# core_clock.tcl    core_clk period of the speed grade
# ============================================================================

# Both modes, the flow, the rev B ECO and the own reports take the core
# period from here, in ps.
set core_clk_period 1052
