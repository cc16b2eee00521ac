# =============================================================================
# pdn.tcl  --  power grid of rails, straps and macro connections
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The vertical straps may stand closer than the horizontal ones.
lassign $strap_layout(vertical) width spacing offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $vertical_strap_pitch -offset $offset
lassign $strap_layout(horizontal) width spacing offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $strap_pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top's upper straps and mesh. Cut pitches keep the stacked vias at the
# deck's spacing, which the default arrays break above M6.
foreach {layer width spacing pitch offset} $upper_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {lower upper cut_pitch} $upper_connects {
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# Their supply pins are horizontal M4 bars. The core's M5 pitch left a
# regfile's bars with one or two vias each, and its whole current crossed
# them sideways, so the memories get denser M5 straps of their own.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fake.*} \
    -halo $macro_halo
if {[info exists memory_straps]} {
    lassign $memory_straps width spacing pitch offset
    add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid memories -layers {M5 M6}
}
add_pdn_connect -grid memories -layers {M4 M5}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# A slice brings its supply pins on M6, reached from the top's M7 straps.
if {[info exists slice_master]} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $slice_master] \
        -halo $macro_halo
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen
