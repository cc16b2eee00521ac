# =============================================================================
# route.tcl  --  detailed route and repair on extracted wires
# =============================================================================

set stage_input      groute
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] open.tcl]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_guides $out_dir/groute.guide

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out_dir/route_drc.rpt -verbose 1

# -----------------------------------------------------------------------------
# Slew and hold on extracted wires
# -----------------------------------------------------------------------------
# Detailed routes can be shorter than their global estimate, which leaves
# short paths (most of them scan links) under hold at the fast corner, and
# longer ones can break a slew limit or a setup path. All three are repaired
# on extracted parasitics and the touched nets routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef -corner slow $out_dir/routed.spef
read_spef -corner fast $out_dir/routed.spef
puts "ROUTE hold before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

global_route -start_incremental
if {"route" in $test_net_stages} {
    source $flow_dir/test_nets.tcl
}
repair_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out_dir/route_drc.rpt -verbose 1

write_db  $out_dir/routed.odb
write_def $out_dir/routed.def

# Antennas, fill, the final database and its extraction follow in eco.tcl.
