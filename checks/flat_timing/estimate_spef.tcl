# =============================================================================
# estimate_spef.tcl  --  placement parasitics of one level as SPEF
# =============================================================================

source $::env(TECH_TCL)
source flow/settings/$::env(LEVEL).tcl

read_db $::env(DB)
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}
read_sdc $::env(SDC_FILE)

source $platform_dir/setRC.tcl
foreach {layer resistance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
