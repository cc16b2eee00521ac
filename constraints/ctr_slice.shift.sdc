# =============================================================================
# ctr_slice.shift.sdc  --  slice constraints, scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock, shifting at 100 MHz
# -----------------------------------------------------------------------------
set clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]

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
# Scan mode holds the reset synchronizer in bypass, so the tester drives the
# reset directly.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ctr_slice.ports.sdc]
