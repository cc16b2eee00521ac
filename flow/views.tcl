# =============================================================================
# views.tcl  --  abstract and timing view of the routed slice
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
source $::env(TECH_TCL)

foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
read_db $::env(DB)

# Without the port drivers, because the clock port's driver would otherwise
# be counted into every arc of the view. The built tree's latency goes into
# every arc.
set ::without_drivers  1
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# As in every layout stage, the reset's paths around the synchronizers'
# bypass, which only the router's timer sees, are cut.
set_false_path -from [get_ports rst_n] -to [all_outputs]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A routed slice is extracted. An earlier stage is estimated, which lets the
# top start before the slice is routed.
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name ctr_slice_$corner -cell_name ctr_slice $out_dir/ctr_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/ctr_slice.lef
}
puts "VIEWS $corner clock latency"
report_clock_latency -digits 1
