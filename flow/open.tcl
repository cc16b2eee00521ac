# =============================================================================
# open.tcl  --  database, corners and constraints of a layout stage
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
source $::env(TECH_TCL)
source $flow_dir/settings/$level.tcl

# The router's own options are reached through the procedures of a hook
# file, which the make files name (repair_case_nets).
if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "open.tcl: LAYOUT_HOOKS names no hook file"
}
source $::env(LAYOUT_HOOKS)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both. The macros have a
# typical view only, which both corners take with the constraints' derate.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [set ${corner}_libs] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty -corner slow $::env(BLOCK_LIB)
    read_liberty -corner fast $::env(BLOCK_LIB_FAST)
}

read_db $out_dir/$stage_input.odb

# -----------------------------------------------------------------------------
# Constraints and wire values
# -----------------------------------------------------------------------------
if {[info exists clock_tree_built]} {
    set ::clock_tree_built $clock_tree_built
}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
if {[info exists clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
set_dont_use $dont_use

# Wire values fitted to the routed levels' extraction replace the kit's
# once a fit has been made.
source $platform_dir/setRC.tcl
if {[info exists ::env(RC_FIT)] && $::env(RC_FIT) ne ""} {
    source $::env(RC_FIT)
}
foreach {layer resistance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# The platform prices clock wires at about 51 ohm/um, while the tree is
# routed on M5 at about 19.
set_wire_rc -clock -layer $clock_wire_layer
