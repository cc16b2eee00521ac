# =============================================================================
# kerrera_ctr.eco.sdc  --  bounds that the top's ECO adds
# =============================================================================
# The ECO on the routed top reads this file after the functional and layout
# constraints; no earlier stage, synthesis or sign-off reads it. A bound
# here tightens a path that the top's own timing passes and that flat
# timing of both routed levels reads short, and is left to the ECO alone,
# since a like bound in every layout stage moved the whole top's repairs
# (run r21, trial x1).
set clk_period [get_property [get_clocks clk] period]
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Stream outputs, hold
# -----------------------------------------------------------------------------
# As for their setup (layout constraints), flat timing counts the stream's
# output budget from a reference register in a slice, which shares no clock
# path with the stream's registers, and reads their hold short of the top's
# own timing: -1.7 ps against +6.9 at the fast corner on run r21's layout,
# and -0.3 ps on run r22's first ECO. The ECO gives these ends 10 ps more
# hold to mend.
set stream_hold_margin 10.0
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$stream_hold_margin}] \
    [get_ports {snap_tvalid snap_tdata* snap_tlast}]
