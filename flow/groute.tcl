# =============================================================================
# groute.tcl  --  global route, congestion and repair on routed estimates
# =============================================================================

set stage_input      cts
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] open.tcl]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
puts "GROUTE functional timing before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# The scan-control nets are repaired for slew first, so that timing repair
# sees the buffers that this adds on long wires.
global_route -start_incremental
if {"groute" in $test_net_stages} {
    source $flow_dir/test_nets.tcl
}
repair_timing -setup_margin $stage_margin(groute) -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_final.rpt

write_db  $out_dir/groute.odb
write_def $out_dir/groute.def
write_guides $out_dir/groute.guide

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
set stage groute
source $flow_dir/report.tcl
