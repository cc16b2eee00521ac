# =============================================================================
# kerrera_ctr.hier.sdc  --  budgets across the hierarchy, functional mode
# =============================================================================
# Read after kerrera_ctr.func.sdc by the ECO stage, the flow gate, flat
# timing and sign-off, on the routed top, where the wires that these budgets
# bound are known.

set hier_period [get_property [get_clocks clk] period]

# Inside each slice, rst_n reaches the synchronizers through the slice's own
# reset buffers, about 330 ps at the slow corner in the flat timing of run
# r10, which the slices' timing views do not carry. The top's wire to the
# slices' pins keeps the rest of the period, so the release reaches every
# synchronizer of the block within one period.
set slice_reset_delay 360.0
set_max_delay -ignore_clock_latency [expr {$hier_period - $slice_reset_delay}] \
    -from [get_ports rst_n] -to [get_pins u_slice*/rst_n]
