# =============================================================================
# rc_estimate.tcl  --  global-route parasitics of a level for correlation
# =============================================================================

set stage_input      groute
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] open.tcl]

# The estimate is taken from the global routes as the stages see them, with
# the same wire values, and written for the slow corner alone.
estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
