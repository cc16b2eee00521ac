# =============================================================================
# report.tcl  --  cell counts and timing of a stage
# =============================================================================

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 scan_flops 0 taps 0 fill 0 macros 0 slvt 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        dict incr counts fill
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

set label [string toupper $stage]
puts "$label [dict get $counts cells] cells ([dict get $counts flops] flops, [dict get $counts scan_flops] scan), [dict get $counts taps] taps, [dict get $counts fill] fill, [dict get $counts macros] macros"
puts [format "$label SLVT share %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
report_design_area

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
# Functional timing. Setup is read at the slow corner and hold at both.
puts "$label functional timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach corner {slow fast} {
    puts "$label hold at $corner"
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay max -corner slow -digits 1
