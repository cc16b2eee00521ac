# =============================================================================
# kerrera_ctr.layout.sdc  --  bounds that the top's layout stages add
# =============================================================================
# The layout stages read this file after the functional constraints.
# Synthesis and sign-off read the functional constraints alone: the reset
# bound below, given to synthesis, wrote a slower top netlist (run r13).
# Each bound here tightens a path that the top's own timing, with the
# slices as timing views, passes, and that flat timing of both routed
# levels reads late.

set clk_period [get_property [get_clocks clk] period]
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Reset release across the levels (design review D8)
# -----------------------------------------------------------------------------
# rst_n must reach each slice's reset synchronizers within one core period.
# The slice's own constraints hold its share, from its rst_n pin to the
# synchronizers' clears, to a quarter of the period; the top's buffers from
# the port to each slice's rst_n pin get the other three quarters here. The
# slice's timing view gives that pin a setup time of about -225 ps at the
# slow corner, which would add its own share to the bound, so the view's
# check at the pin is left out in layout and the pin ends the bound alone.
set_disable_timing -from clk -to rst_n [get_cells u_slice*]
set_max_delay -ignore_clock_latency [expr {0.75 * $clk_period}] \
    -from [get_ports rst_n] -to [get_pins u_slice*/rst_n]

# -----------------------------------------------------------------------------
# Stream outputs
# -----------------------------------------------------------------------------
# The stream's output budget counts from the registers' mean clock arrival.
# The top's timing takes the mean over its own registers, whose tree the
# output paths share; flat timing takes it over the slices' registers too,
# and its reference register then shares no clock path with the stream's
# registers, so the derates apply to both branches. On the routed top the
# flat reading of these ends lay 52.4 ps under the top's own (run r14). The
# layout stages give them 60 ps less.
set stream_margin 60.0
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.50 * $clk_period + $stream_margin}] \
    [get_ports {snap_tvalid snap_tdata* snap_tlast}]
