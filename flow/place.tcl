# =============================================================================
# place.tcl  --  global placement, scan stitching, repair and legalization
# =============================================================================

set stage_input floorplan
source [file join [file dirname [file normalize [info script]]] open.tcl]

# The reset synchronizers' bypass gates keep the form that the RTL gives
# them, so no repair merges the reset ports into other logic.
set_dont_touch [get_cells *.u_bypass]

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
# Every switching port gets a buffer of its own, so no port pin meets the
# logic directly. The scan enable and scan mode nets are held constant by the
# constraints, and are buffered all the same, since they reach every flop.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_case_nets

# Timing repair takes the scan controls for constants and may strip the
# buffers that slew repair gave their nets. Where a level asks for it, the
# buffers and inverters behind the test ports are kept as they are.
proc test_tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
            continue
        }
        lappend cells [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[test_tree_cells [$output getNet]]
            }
        }
    }
    return $cells
}

if {[info exists keep_test_buffers] && $keep_test_buffers} {
    set kept {}
    foreach port $test_ports {
        lappend kept {*}[test_tree_cells [[[ord::get_db_block] findBTerm $port] getNet]]
    }
    foreach name $kept {
        [[ord::get_db_block] findInst $name] setDoNotTouch 1
    }
    puts "PORTS [llength $kept] buffers and inverters kept behind $test_ports"
}
source $flow_dir/port_buffers.tcl
buffer_loose_ports $eco_port_buffer
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $stage_margin(place)
detailed_placement
check_placement

write_db  $out_dir/placed.odb
write_def $out_dir/placed.def

set stage placed
source $flow_dir/report.tcl
