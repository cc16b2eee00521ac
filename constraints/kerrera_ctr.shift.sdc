# =============================================================================
# kerrera_ctr.shift.sdc  --  top constraints, scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock, shifting at 100 MHz
# -----------------------------------------------------------------------------
set clk_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]

# -----------------------------------------------------------------------------
# Register ring clock, shifting at 100 MHz
# -----------------------------------------------------------------------------
set ring_period 10000.0

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  8.0   [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit gives the wide RAMs a typical view only.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Scan mode holds the reset synchronizers in bypass, so the tester drives
# both resets directly.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kerrera_ctr.ports.sdc]
