# =============================================================================
# eco.tcl  --  last repairs on the routed database, fill and extraction
# =============================================================================

set stage_input      routed
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

proc extracted_timing {label} {
    global platform_dir out_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/eco.spef
    read_spef -corner slow $out_dir/eco.spef
    read_spef -corner fast $out_dir/eco.spef
    puts "ECO $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
}

extracted_timing "before"

# -----------------------------------------------------------------------------
# Hold buffers that a late path carries without need
# -----------------------------------------------------------------------------
# Hold is repaired at each stage on that stage's wires, and a buffer placed
# for a hold miss that the routed wires no longer show stays on its path.
# On a path that misses setup, each hold buffer goes whose fast-corner delay
# the path's hold slack covers with the routed margin to spare. A path's
# buffers are judged one at a time, and each taken buffer's delay comes off
# the slack that the next one is judged against. The port buffers of late
# port paths, which the repairs leave as placed, take the faster cell that
# the settings name.
set late_paths [find_timing_paths -path_delay max -corner slow -slack_max $routed_setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]
set removable {}
set port_buffers {}
foreach path $late_paths {
    set endpoint [get_property $path endpoint]
    set hold_path [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint -endpoint_path_count 1] 0]
    if {$hold_path eq ""} {
        continue
    }
    set hold_slack [get_property $hold_path slack]
    # Fast-corner delay of each cell on the hold path, from its input pin's
    # arrival to its output pin's
    set last_arrival {}
    array unset cell_delay
    foreach point [get_property $hold_path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $last_arrival ne ""} {
            set cell_delay([get_full_name [get_cells -of_objects $pin]]) [expr {$arrival - $last_arrival}]
        }
        set last_arrival $arrival
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match hold* $name] && [info exists cell_delay($name)]
            && [lsearch -exact $removable $name] < 0
            && $hold_slack - $cell_delay($name) >= $routed_hold_margin} {
            lappend removable $name
            set hold_slack [expr {$hold_slack - $cell_delay($name)}]
        }
    }
    # The port buffer of a late port path, which the repairs leave as placed
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[regexp {^(input|output)[0-9]+$} $name] && [lsearch -exact $port_buffers $name] < 0} {
            lappend port_buffers $name
        }
    }
}
puts "ECO [llength $late_paths] late ends, [llength $removable] hold buffers to take out, [llength $port_buffers] port buffers to resize"

# -----------------------------------------------------------------------------
# Drivers of pins over the slew limit
# -----------------------------------------------------------------------------
# Slew is repaired at placement only, and some routed wires break the limit.
# Each such pin's driver takes a stronger cell of its own kind, at most four
# times its drive. New buffers would need room and routes of their own, and
# at the top a full repair_design here buffered 1,774 nets and lost 220 ps.
proc drive_strength {text} {
    if {[string index $text 0] eq "p"} {
        return [expr {"0.[string range $text 1 end]" + 0.0}]
    }
    return [expr {$text + 0.0}]
}

proc stronger_master {master} {
    global dont_use
    if {![regexp {^(.+?)x(p?[0-9]+)(f?)(_ASAP7_75t_\w+)$} $master -> kind drive fast suffix]} {
        return ""
    }
    set own [drive_strength $drive]
    set best ""
    set best_drive $own
    foreach cell [get_lib_cells "${kind}x*${suffix}"] {
        set name [get_name $cell]
        if {![regexp "^${kind}x(p?\[0-9\]+)f?${suffix}\$" $name -> other]} {
            continue
        }
        set strength [drive_strength $other]
        if {[lsearch -exact $dont_use $name] >= 0 || $strength <= $best_drive || $strength > 4 * $own} {
            continue
        }
        set best $name
        set best_drive $strength
    }
    return $best
}

proc slew_drivers {report_file} {
    report_check_types -max_slew -violators -no_line_splits > $report_file
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        foreach driver_pin $driver {
            set name [get_full_name [get_cells -of_objects $driver_pin]]
            if {[lsearch -exact $drivers $name] < 0} {
                lappend drivers $name
            }
        }
    }
    return $drivers
}

proc slew_fixes {report_file} {
    set fixes {}
    foreach name [slew_drivers $report_file] {
        set stronger [stronger_master [get_property [get_cells $name] ref_name]]
        if {$stronger ne ""} {
            lappend fixes $name $stronger
        }
    }
    return $fixes
}

# The limit is held below the specification's by a margin for the gap
# between the router's extraction and sign-off's.
set_max_transition $eco_max_slew [current_design]
set slew_fixes [slew_fixes $out_dir/eco_slew.rpt]
puts "ECO [sta::max_slew_violation_count] pins over the slew limit, [expr {[llength $slew_fixes] / 2}] drivers to strengthen"

# -----------------------------------------------------------------------------
# Repair and routing of the touched nets
# -----------------------------------------------------------------------------
# A level that meets setup, hold and the slew limit on its routed wires is
# left as routed.
set early_paths [find_timing_paths -path_delay min -corner fast -slack_max 0.0 -group_path_count 1]
if {[llength $late_paths] > 0 || [llength $early_paths] > 0 || [llength $slew_fixes] > 0} {
    remove_fillers
    global_route -start_incremental
    # remove_buffers with no name would take out every buffer, so it is
    # only called with names.
    if {[llength $removable] > 0} {
        remove_buffers {*}$removable
    }
    foreach name $port_buffers {
        if {[get_property [get_cells $name] ref_name] ne $eco_port_buffer} {
            replace_cell $name $eco_port_buffer
        }
    }
    foreach {name master} $slew_fixes {
        replace_cell $name $master
    }
    repair_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
    # Timing repair moves loads about, so the drivers are looked at again.
    set more_fixes [slew_fixes $out_dir/eco_slew.rpt]
    puts "ECO [expr {[llength $more_fixes] / 2}] more drivers to strengthen after timing repair"
    foreach {name master} $more_fixes {
        replace_cell $name $master
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $out_dir/route_drc.rpt -verbose 1
} else {
    puts "ECO nothing to repair"
}

# -----------------------------------------------------------------------------
# Antennas, fill and supplies
# -----------------------------------------------------------------------------
puts "ECO antenna check"
check_antennas -report_file $out_dir/antenna.rpt

filler_placement $fill_cells
global_connect
check_placement

write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# -----------------------------------------------------------------------------
# Extraction and routed timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef

set stage route
source $flow_dir/report.tcl
