# =============================================================================
# place.tcl  --  global placement, scan stitching, repair and legalization
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
source $::env(TECH_TCL)
source $flow_dir/settings/$level.tcl

read_db $out_dir/floorplan.odb
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}
set ::flow_scan_free 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_dont_use $dont_use
source $platform_dir/setRC.tcl
foreach {layer resistance} $extra_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# -----------------------------------------------------------------------------
# Global placement and scan chains
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
source $flow_dir/scan_stitch.tcl
write_db  $out_dir/global.odb
write_def $out_dir/global.def

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 scan_flops 0 taps 0 macros 0 slvt 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[string match *_SL $name]} {
            dict incr counts slvt
        }
        if {[regexp {^(DFF|SDF|ASYNC)} $name]} {
            dict incr counts flops
        }
        if {[string match SDFH* $name]} {
            dict incr counts scan_flops
        }
    }
}

puts "PLACED [dict get $counts cells] cells ([dict get $counts flops] flops, [dict get $counts scan_flops] scan), [dict get $counts taps] taps, [dict get $counts macros] macros"
puts [format "PLACED SLVT share %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db  $out_dir/placed.odb
write_def $out_dir/placed.def

# Functional timing with scan shift off, as the functional mode has it.
# The scan enable paths above are timed at the core clock's period only
# because the flow leaves the enable free for hold repair.
set_case_analysis 0 [get_ports scan_en]
puts "FUNCTIONAL timing with scan_en held at 0"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 1 -format end
