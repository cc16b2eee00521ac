# =============================================================================
# kerrera_ctr.tcl  --  layout settings of the top level
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The die is held at 2:1 and sized for the starting utilization, counting
# the slices as macros.
set utilization      0.66
set die_ratio        2.0
set aspect_ratio     0.5
set core_margin      0.54
# Outline frozen with the RTL (run r14).
set die_outline      {757.620 378.810}

# -----------------------------------------------------------------------------
# Partitions and macros
# -----------------------------------------------------------------------------
# Slices stand in a row above a strip of rows on the south edge, which holds
# the event ports' buffers. The channels between them carry wires alone.
set slice_master     ctr_slice
set slice_channel    10.0
set south_strip      5.0

# Wide tiers stand back to back above the slices: VF, VF, tenant, and the
# port-class tier alone. Tiers 0 to 3 are the VF banks, 4 and 5 the tenant
# banks and 6 the port classes. The spill queues and tier pipelines fill the
# gaps between them and the rows below, the snapshot engine the rows above.
set macro_groups {
    vf      fakeram7_256x256  {^g_tier\W+[0-3]\W}  4
    tenant  fakeram7_256x256  {^g_tier\W+[45]\W}   2
    pc      fakeram7_64x256   {^g_tier\W+6\W}      1
}

# Keep-outs in x and y. The x keep-out is half a channel, so no row is left
# between two slices. The strip between the slices and the tiers carries
# every horizontal wire of the links and control ports, since the slices
# block M1 to M6, so it is kept 24 um tall: at 16 um it had twice the
# congestion per micron of the rows above the tiers.
set macro_halo       {5.0 1.08}
set band_below       24.0
set macro_gap        36.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# The ring pins stand at the east end of the north edge, near the ring node.
# The clock pin stands at the middle of the north edge, so the register
# tree and the slices' branch start over the die's centre line: from the
# west end the slices' branch needed 420 ps to reach the far slice.
# The stream's handshake and last pins stand between the two halves of its
# data. At the east end of the group, 160 um from the snapshot's output
# slots, snap_tlast missed setup by 7 ps at the routed top (run r25), and
# snap_tready was the top's worst setup path in run r21.
set pin_layer        M5
set pin_groups {
    north  0.10  0.46  {rst_n scan_en scan_mode scan_in* scan_out*}
    north  0.49  0.51  {clk}
    north  0.53  0.66  {{snap_tdata\[?\]} {snap_tdata\[??\]} {snap_tdata\[1[01]?\]} {snap_tdata\[12[0-7]\]}}
    north  0.66  0.67  {snap_tvalid snap_tready snap_tlast}
    north  0.67  0.80  {{snap_tdata\[12[89]\]} {snap_tdata\[1[3-9]?\]} {snap_tdata\[2??\]}}
    north  0.82  0.96  {ring_clk ring_rst_n ring_in_* ring_out_*}
}
set pin_follow       {south ev*}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M7 straps reach down to the slices' M6 pins. The M8 and M9 mesh carries
# the bumps' current and has the cut pitches that the deck's via spacing
# needs above M6.
set supply_pin_layer M9
set strap_pitch      5.4
set vertical_strap_pitch 5.4
set strap_layout(vertical)    {0.12  0.096 1.35}
set strap_layout(horizontal)  {0.288 0.096 1.35}
set upper_straps {
    M7  0.544  0.192  10.8  2.7
    M8  1.6    1.0    21.6  5.4
    M9  1.6    1.0    21.6  5.4
}
set upper_connects {
    M6  M7  0.078
    M7  M8  {}
    M8  M9  0.114
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Seven chains on the core clock and one on the ring clock. The slices'
# chains pass straight to scan_in and scan_out [31:0].
set scan_chains {
    clk       {32 33 34 35 36 37 38}
    ring_clk  {39}
}
set sync_first_stage {*_sync.meta*}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which the grid's drop analysis
# needs; these are the extraction rules' values.
set tap_distance     25
set place_density    0.60
set extra_layer_rc {
    M8  8.4e-3
    M9  8.9e-3
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Setup slack in ps that each stage keeps in hand for the stages after it
# (the stage margins). Hold is repaired at both corners with its own margin.
set stage_margin(place)   40.0
set stage_margin(cts)     20.0
set stage_margin(groute)  10.0
set hold_margin           15.0

# Margins after detailed routing, on extracted wires, where only the gap
# to sign-off's own extraction is left to cover.
set routed_hold_margin    5.0
set routed_setup_margin   0.0
# The ECO stage repairs setup to its own margin, and in rounds.
set eco_setup_margin      5.0
# Sign-off timed the slices' clock branch 19 ps later than this stage's
# extraction, and read a slice-to-top path that carried nine hold buffers,
# with 189 ps of hold slack to spare, at -6.2 ps against +10.9 here (run
# r15). Hold buffers come off paths within this margin. Repair to a 20 ps
# margin instead took the routed top to -20.6 ps (trial r15 x1).
set eco_hold_removal_margin 25.0
# One round took the routed top from -110.1 to -25.1 ps, and its
# extraction still showed 58 late ends and 17 pins over the slew limit,
# which a second round of repair on the new wires takes to one pin and
# +2.7 ps. A third round split that pin's wire, and its repair and routing
# left another path at -12.6 ps (run r13).
set eco_rounds            2
# Passes over the late paths' drivers, judged on the extraction, at the
# start of each round (flow/eco.tcl).
set eco_driver_passes     3
# Buffer put halfway along a wire whose loads stay over the slew limit
# behind the strongest driver of its kind or a slice's output (flow/eco.tcl).
set eco_split_buffer      BUFx6f_ASAP7_75t_R
# A last pass repairs only slew, on the extraction of the last round's
# wires (flow/eco.tcl).
set eco_slew_pass         1
# Threshold flavours, fastest first, that cells on the paths still late
# after the slew pass may step up to, with the passes over those paths; a
# swap needs no new routing (flow/eco.tcl).
set eco_flavours          {SL L R}
set eco_flavour_passes    2
# Flavours that the driver of each slice's clock pin may take, to trim the
# pin between the slice's inputs and outputs on the routed wires
# (flow/eco.tcl).
set eco_slice_flavours    {SL L R}
# The ECO puts this cell on the port buffer of a late port path, which the
# repairs leave as placed (flow/eco.tcl).
set eco_port_buffer       BUFx4f_ASAP7_75t_SL
# Slew limit of the ECO, 10% inside the specification's 320 ps.
set eco_max_slew          288.0
# Delay cell for the hold misses that timing repair leaves, and the most
# that one end takes. The SLVT BUFx2 keeps 0.56 of its slow delay at the
# fast corner, the RVT one 0.45 (medians on the routed top, run r13), so it
# buys hold at less setup.
set eco_hold_cell         BUFx2_ASAP7_75t_SL
set eco_hold_cells        3

# The slice's slew repair on the scan-control nets is left out here. With
# its case analysis lifted it put 8,700 to 14,700 buffers on the top's long
# wires at global route, and on extracted wires it took the routed WNS from
# -78.8 to -154.1 ps. The scan-control nets keep the placement's repair.
set test_ports            {scan_en scan_mode}
set test_slew_margin      15
set test_net_stages       {}
# Timing repair at placement stripped the buffers on scan_mode once, which
# left a 2.8 ns slew across the die at the routed top (run r20).
set keep_test_buffers     1
# Kept so, the buffers could not be sized on the routed wires, and 19 pins
# of the scan-control nets read up to 836 ps of slew in sign-off at the slow
# corner (run r21). The ECO rebuilds that tree after its last timing repair
# of each round, behind a buffer at each port, with every other net held
# (flow/test_tree.tcl).
set eco_test_tree         1

# Register clock pins over this slew at the slow corner on the routed wires
# have their leaf buffer moved to the centre of its registers, where it lies
# outside their box and further away than the distance
# (flow/clock_leaves.tcl). Sign-off read
# 0.89 of the slow corner's clock slew at the typical one (62.0 against
# 69.6 ps on run r21's worst pin), so 60 ps here is about 53 there, against
# the specification's 60.
set eco_clock_slew        60.0
set eco_clock_leaf_distance 10.0
# Constraints that the ECO alone reads: the stream outputs' hold bound.
set eco_sdc_files         {constraints/kerrera_ctr.eco.sdc}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The registers' tree is built with the SRAMs and the slices off it; the
# slices then get a branch of their own (slice_branch.tcl).
set clock_wire_layer      M5
set cts_root_buffer       BUFx24_ASAP7_75t_R
set cts_buffers           {BUFx12f_ASAP7_75t_R}
set cts_max_skew          25.0
# Clock slew aimed at the register pins at the slow corner, under the
# specification's 60 ps at the typical one. At the builder's own aim of
# 37 ps the register tree took 700 ps from the west end of the north edge;
# at 50 ps, from the middle of that edge, it takes about 350.
set cts_max_slew          50.0
# The builder's timing-driven mode drew the same register tree out to 18
# to 21 levels (750 ps) on one placement and 7 (400 ps) on another, so the
# tree is built on skew and slew alone; timing repair follows it.
set cts_options           {-no_timing}
# The slices' branch is balanced over its four pins alone.
set slice_branch_skew     10.0
# Flavour of the cells that drive the slices' clock pins, between the two
# that the ECO's trim may move them to (flow/slice_branch.tcl).
set slice_leaf_flavour    L
set cts_macro_clock_pins  {clk}

# Each slice clock pin is then delayed by whole buffers, of about 33 ps at
# the slow corner and 20 ps at the fast one (the first guess, before a
# buffer is measured), so its port registers land near the top's mean at
# both corners.
set slice_clock_buffer    BUFx4_ASAP7_75t_R
set slice_clock_steps     {33.0 20.0}
set slice_clock_buffers   6
# Where the slices' port registers all come late, the register tree is
# delayed ahead of its root, by at most this many buffers of a kind whose
# fast corner keeps a larger share of its slow delay than the RVT one's
# (0.60 against 0.52), so that the slices' port registers, which meet the
# mean at the slow corner, come early rather than late at the fast one.
set register_clock_buffer  BUFx4_ASAP7_75t_SL
set register_clock_steps   {28.0 17.0}
set register_clock_buffers 16
# Flavours that the delay buffers may take afterwards, one buffer at a
# time, for steps finer than a whole buffer (flow/slice_clocks.tcl).
set register_clock_flavours {L R}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Share of each layer's tracks that global routing holds back for the
# detailed router. The top has few pins among long wires, and at the
# slice's values every overflowing edge still had free tracks, so the upper
# layers keep back less.
set route_adjustments {
    M2  0.30
    M3  0.20
    M4  0.10
    M5  0.10
    M6  0.10
    M7  0.10
}
# Every threshold voltage needs its own fill, because rows carry the implant
# of the cells beside them.
set fill_cells {
    FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
