# =============================================================================
# views.tcl  --  abstract and timing view of the placed slice
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
source $::env(TECH_TCL)

read_db $::env(DB)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}

# Without the port drivers, because the clock port's driver would otherwise
# be counted into every arc of the view.
set ::without_drivers 1
set ::flow_scan_free 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ctr_slice_$corner -cell_name ctr_slice $out_dir/ctr_slice_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/ctr_slice.lef
}
