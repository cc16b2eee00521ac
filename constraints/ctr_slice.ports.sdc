# =============================================================================
# ctr_slice.ports.sdc  --  slice port drivers, loads and budgets
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# The slice's timing views are written with without_drivers set, because
# the clock port's driver would otherwise be counted into every arc.
if {![info exists without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Event links (south edge)
# -----------------------------------------------------------------------------
# The top's 45% budget on its event ports, plus its port buffer and the
# wire to this pin. No top register sits on the path, and the top's tree
# feeds the slice early by its insertion delay, so both ends count from the
# same mean arrival.
set event_share   0.45
set event_route   25.0
set event_delay   [expr {$event_share * $clk_period + $event_route}]
# The ready outputs also carry the part of the top's clock that the two
# levels do not share: the slices' branch and the top's register tree split
# at the clock port, so the derates take about 40 ps of each path at the
# slow corner.
set event_clock   40.0
# The least input delay is below zero by part of what the top's hold needs
# at the fast corner, where its register tree and this slice's port
# registers stand about 20 ps apart, with derates on both clock paths. Those
# hold buffers then stand inside the slice, where an event input meets a
# register at once. At 60 ps the slice's own setup and hold windows on these
# inputs no longer met.
set event_hold    30.0
# The inputs' capture lies behind the same unshared branch. At sign-off the
# top read them 19 ps worse than this slice did (run r12), and its flow 35
# ps worse, so they carry 30 ps of it. Within that window the slice's hold
# repair has to use cells whose fast corner keeps more of their slow delay.
set event_clock_in 30.0
set event_inputs  [get_ports {ing_valid ing_data* egr_valid egr_data*}]
set event_outputs [get_ports {ing_ready egr_ready}]
set_input_delay  {*}$outside -max [expr {$event_delay + $event_clock_in}] $event_inputs
set_input_delay  {*}$outside -min [expr {-$event_hold}]                $event_inputs
set_output_delay {*}$outside -max [expr {$event_delay + $event_clock}] $event_outputs
set_output_delay {*}$outside -min 0.0                                  $event_outputs

# -----------------------------------------------------------------------------
# Up link and control port (north edge)
# -----------------------------------------------------------------------------
# Both ends are registers, and the top keeps half the period for its
# clock-to-output, the wire to its next link stage and setup.
set link_share    0.50
set link_delay    [expr {$link_share * $clk_period}]

set link_inputs   [get_ports {up_credit* ctl_req_valid ctl_req_data* ctl_epoch}]
set link_outputs  [get_ports {up_valid up_data* ctl_req_ready ctl_rsp_valid ctl_rsp_data* ctl_init_done}]

set_input_delay  {*}$outside -max $link_delay $link_inputs
set_input_delay  {*}$outside -min 0.0         $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0.0         $link_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set scan_share    0.40
set scan_delay    [expr {$scan_share * $clk_period}]

set scan_inputs   [get_ports {scan_en scan_in*}]
set scan_outputs  [get_ports {scan_out*}]

set_input_delay  {*}$outside -max $scan_delay $scan_inputs
set_input_delay  {*}$outside -min 0.0         $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0.0         $scan_outputs

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released by the slice's reset
# synchronizers (one for the logic, one that masks the port handshakes), so
# its paths need only a bound of one period of the mode. The bound names the
# port alone, which leaves the port without a budget of its own, and it ends
# at the synchronizers: their clear arcs are cut below and the paths around
# them in each mode's own constraints.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# The release reaches the synchronizers from the top's reset port within
# one period, which the two levels share: the top's reset buffers take
# three quarters of it to this pin and the slice a quarter from it to the
# synchronizers' clears (design review D8). In the shift mode rst_n also
# passes the bypass to the reset tree, whose paths keep the whole period.
set reset_share 0.25
set reset_synchronizers [get_pins {u_*reset_sync.release_n*/RESETN}]
set_max_delay -ignore_clock_latency [expr {$reset_share * $clk_period}] \
    -from [get_ports rst_n] -to $reset_synchronizers

# The synchronizers' clear arcs carry only the asynchronous assertion. The
# logic takes it through its synchronous reset during the specification's
# minimum reset length, and the port mask takes it at once, by design and
# without a clock. Timed, those arcs would put the reset tree on rst_n as
# one setup path and into the slice's timing view.
set_disable_timing -from RESETN -to QN [get_cells -of_objects $reset_synchronizers]

# rst_n is asynchronous to clk, so a hold check on it has no meaning.
set_false_path -hold -from [get_ports rst_n]
