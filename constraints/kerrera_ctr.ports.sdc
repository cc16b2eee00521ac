# =============================================================================
# kerrera_ctr.ports.sdc  --  top port drivers, loads, budgets and crossing
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# Event links (south edge, clk)
# -----------------------------------------------------------------------------
set event_delay   [expr {0.45 * $clk_period}]

set event_inputs  [get_ports {ev*_valid ev*_data*}]
set event_outputs [get_ports {ev*_ready}]

set_input_delay  {*}$outside -max $event_delay $event_inputs
set_input_delay  {*}$outside -min 0.0          $event_inputs
set_output_delay {*}$outside -max $event_delay $event_outputs
set_output_delay {*}$outside -min 0.0          $event_outputs

# -----------------------------------------------------------------------------
# Snapshot stream (north edge, clk)
# -----------------------------------------------------------------------------
set stream_delay   [expr {0.50 * $clk_period}]

set stream_inputs  [get_ports snap_tready]
set stream_outputs [get_ports {snap_tvalid snap_tdata* snap_tlast}]

set_input_delay  {*}$outside -max $stream_delay $stream_inputs
set_input_delay  {*}$outside -min 0.0           $stream_inputs
set_output_delay {*}$outside -max $stream_delay $stream_outputs
set_output_delay {*}$outside -min 0.0           $stream_outputs

# -----------------------------------------------------------------------------
# Register ring (north edge, ring_clk)
# -----------------------------------------------------------------------------
set ring_delay   [expr {0.40 * $ring_period}]

set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

set_input_delay  {*}$ring_outside -max $ring_delay $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0         $ring_inputs
set_output_delay {*}$ring_outside -max $ring_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0.0         $ring_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Chains 0 to 38 shift on clk (eight for each slice, then the top's own),
# and chain 39 holds the ring node's flops on ring_clk.
set scan_share       0.40
set scan_delay       [expr {$scan_share * $clk_period}]
set ring_scan_delay  [expr {$scan_share * $ring_period}]

set scan_inputs  [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$outside -max $scan_delay $scan_inputs
set_input_delay  {*}$outside -min 0.0         $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0.0         $scan_outputs

set_input_delay  {*}$ring_outside -max $ring_scan_delay [get_ports {scan_in[39]}]
set_input_delay  {*}$ring_outside -min 0.0              [get_ports {scan_in[39]}]
set_output_delay {*}$ring_outside -max $ring_scan_delay [get_ports {scan_out[39]}]
set_output_delay {*}$ring_outside -min 0.0              [get_ports {scan_out[39]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released by the top's synchronizers
# (one for the core logic, one for the stream port) and by one in each
# slice, so its paths need only a bound of one core period. The bound names
# the port alone, which leaves the port without a budget of its own, and it
# ends at the synchronizers: their clear arcs are cut below and the paths
# around them in each mode's own constraints.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# The slices' timing views check rst_n against clk, and a check from an
# input with no delay at all is left untimed, so rst_n is given a delay of
# zero at the clock's source. The bound above still decides its paths.
set_input_delay 0.0 -clock clk [get_ports rst_n]

# The synchronizers' clear arcs carry only the asynchronous assertion, which
# every flop behind them takes through its synchronous reset during the
# specification's minimum reset length, and the stream's handshake mask
# takes at once, by design and without a clock. Timed, those arcs would put
# each reset tree on its reset port as one setup path.
set_disable_timing -from RESETN -to QN [get_cells -of_objects [get_pins {u_*_reset.release_n*/RESETN}]]

# rst_n is asynchronous to clk, so a hold check on it has no meaning.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is released by the ring domain's own synchronizer, so its
# paths need only a bound of one ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]

# ring_rst_n is asynchronous to ring_clk, so a hold check on it has no
# meaning.
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Crossing between clk and ring_clk
# -----------------------------------------------------------------------------
# Ring to core: the request passes a two-flop synchronizer and its data is
# held until the core acknowledges, so one core period bounds the skew.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the acknowledge and the core reset state pass two-flop
# synchronizers and the response is held until the ring side has seen it,
# so one core period bounds the skew.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core hold: the clocks are asynchronous, so the check has no
# meaning, and the synchronizer tolerates any early change.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring hold: asynchronous clocks as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
