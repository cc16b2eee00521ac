# =============================================================================
# layout_hooks.tcl  --  the router's own options, reached through procedures
# =============================================================================
# The layout scripts keep to OpenROAD's commands. Where the router needs an
# option of its own, they call a procedure of this file, which tools.mk names
# in every layout run (LAYOUT_HOOKS).

# repair_case_nets ARGS: slew and load repair that buffers the nets of ports
# under case analysis as well. The router's repair leaves those nets with all
# their loads unless it is asked to take them (-case_ports).
proc repair_case_nets {args} {
    repair_design -case_ports {*}$args
}
