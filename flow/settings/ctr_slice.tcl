# =============================================================================
# ctr_slice.tcl  --  layout settings of the slice partition
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Core height over width, taken from the macro columns: the west and east
# columns stand 162.4 um tall and leave a south band for the event logic.
set utilization      0.66
set aspect_ratio     1.23
set core_margin      0.54
set die_ratio        0
# Outline frozen with the RTL (run r14), which the top's floorplan is built
# around. The staggered byte limit (run r20) added 98 um2 of cells, so the
# slice now starts at 66.2%.
set die_outline      {178.362 219.240}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each group is found by master and by a regular expression on the instance
# path: level 0 is the flow group, 1 the VF and 2 the tenant. Banks are
# ordered by the index in their path.
set macro_groups {
    flow    fakeregfile_128x64  {^g_level\W+0\W}  4
    vf      fakeregfile_128x64  {^g_level\W+1\W}  4
    tenant  fakeregfile_64x64   {^g_level\W+2\W}  4
    wide    fakeram_256x128     {^u_flow_wide\.}   4
}

set macro_halo       {1.5 1.5}
set north_strip      6.0
set tenant_gap       4.0

# Shares of the free width for the three pin channels (west, middle, east),
# in proportion to the macro pins that each serves: five regfiles and one
# wide macro on each side, two wide macros in the middle.
set channel_shares   {0.41 0.18 0.41}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Each interface takes a stretch of its edge, given as shares of the width.
# The up link stands over the wide tier, which sends the FLOW records.
set pin_layer        M5
set pin_groups {
    south  0.04  0.48  {ing_*}
    south  0.52  0.96  {egr_*}
    north  0.02  0.33  {ctl_req_*}
    north  0.34  0.40  {clk rst_n scan_en scan_mode scan_in* scan_out*}
    north  0.41  0.70  {up_*}
    north  0.71  0.98  {ctl_rsp_* ctl_epoch ctl_init_done}
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Straps are given as width, spacing between the VDD and VSS strap, and
# offset from the core's edge.
set supply_pin_layer M6
set strap_pitch      5.4
# The core strap nearest a memory falls inside the memory's grid and is
# left out, so rows beside a memory met their first M5 strap up to 5.4 um
# from their end, with 7.5 um between straps, and the clock buffers there
# drew the slice's worst static drop on VSS (1.097% against 1.0%, run
# r13). The M5 straps stand at half the pitch.
set vertical_strap_pitch 2.7
set strap_layout(vertical)    {0.12  0.096 1.35}
set strap_layout(horizontal)  {0.288 0.096 1.35}
set memory_straps    {0.12  0.096 0.675 0.3}
set upper_straps     {}
set upper_connects   {}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Eight chains, each stitched through one vertical strip of the core.
set scan_chains {
    clk  {0 1 2 3 4 5 6 7}
}
set sync_first_stage {}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set tap_distance     25
set place_density    0.70
set extra_layer_rc   {}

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
# The slice keeps a few picoseconds for the gap to sign-off's extraction,
# which read its setup 0.6 ps worse than the flow in run r11.
set routed_setup_margin   5.0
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

# Nets of the scan controls are repaired for slew with their case analysis
# lifted, and with a margin for the gap between the router's extraction and
# sign-off's (sign-off read 0.348 ns on a net that the flow held at 0.32 ns).
set test_ports            {scan_en scan_mode}
set test_slew_margin      15
set test_net_stages       {groute route}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is built of BUFx12-class buffers and priced on M5, where its
# trunks are routed.
set clock_wire_layer      M5
set cts_root_buffer       BUFx24_ASAP7_75t_R
set cts_buffers           {BUFx12f_ASAP7_75t_R}
set cts_max_skew          25.0
set cts_macro_clock_pins  {clk rclk wclk}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Share of each layer's tracks that global routing holds back for the
# detailed router.
set route_adjustments {
    M2  0.50
    M3  0.30
    M4  0.25
    M5  0.20
    M6  0.20
}
# Every threshold voltage needs its own fill, because rows carry the implant
# of the cells beside them.
set fill_cells {
    FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
