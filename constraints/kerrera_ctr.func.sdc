# =============================================================================
# kerrera_ctr.func.sdc  --  top constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
set clk_period 689.6

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20.7 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# -----------------------------------------------------------------------------
# Register ring clock
# -----------------------------------------------------------------------------
set ring_period 4000.0

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 120.0 [get_clocks ring_clk]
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
# Scan mode is off in functional operation, which also takes the reset
# bypass out of the reset synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# Scan shift is off in functional operation. Every scan flop's SI pin stays
# timed for hold with the enable held, so the layout flow holds it too.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kerrera_ctr.ports.sdc]

# -----------------------------------------------------------------------------
# Scan ports in functional operation
# -----------------------------------------------------------------------------
# With scan_en at 0 no scan flop captures its SI pin, so the setup of the
# scan ports is timed in the shift mode alone. The slices' chains run from
# the north edge to the south row and back, a wire that cannot meet the core
# period and need not. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
