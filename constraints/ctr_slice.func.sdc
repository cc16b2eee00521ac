# =============================================================================
# ctr_slice.func.sdc  --  slice constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
set clk_period 689.6

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20.7 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit gives the regfiles and the wide RAM a typical view only.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Scan mode is off in functional operation, which also takes the reset
# bypass out of the reset synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# Scan shift is off in functional operation. Every scan flop's SI pin stays
# timed for hold with the enable held, so the layout flow holds it too.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ctr_slice.ports.sdc]
