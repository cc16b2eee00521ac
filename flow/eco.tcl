# =============================================================================
# eco.tcl  --  last repairs on the routed database, fill and extraction
# =============================================================================

set stage_input      routed
set clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] open.tcl]

# A level's settings may name constraints that the ECO alone reads, after
# the others; they join the list that every later reading takes.
if {[info exists eco_sdc_files]} {
    foreach sdc $eco_sdc_files {
        read_sdc $sdc
    }
    set ::env(SDC_FILES) [concat $::env(SDC_FILES) $eco_sdc_files]
}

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

# Parasitics from the extraction command that the make files give
# (EXTRACT_RUN), run on a DEF of the database as it stands: OpenROAD's
# extractor with the kit's rules and cut resistances (flow/extract.tcl).
# On run r29's routed top (build d) the extraction inside this session gave
# the trunk of the slices' clock branch 53.7 fF, where OpenROAD's gave
# 61.4 fF, and put the slices' clock pins 24 ps early at the slow corner;
# the branch's trim was then decided on early pins.
proc outside_parasitics {label {def ""}} {
    global out_dir flow_dir
    set spef $out_dir/extract.spef
    set log  $out_dir/extract.log
    set written [expr {$def eq ""}]
    if {$written} {
        set def $out_dir/extract.def
        write_def $def
    }
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    if {[catch {exec {*}$::env(EXTRACT_RUN) $flow_dir/extract.tcl > $log 2>@1} message]} {
        error "the extraction stopped ($message); see $log"
    }
    if {$written} {
        file delete $def
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {EXTRACT [0-9]+ cut layers} $text] || ![file exists $spef]} {
        error "the extraction wrote no parasitics; see $log"
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts "ECO $label (parasitics of the extraction command)"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    return $spef
}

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

proc slew_pins {report_file} {
    report_check_types -max_slew -violators -no_line_splits > $report_file
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    set pins {}
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
            continue
        }
        # Flop names carry brackets, which a pattern would read as a set.
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc net_driver {pin} {
    if {[get_property $pin direction] eq "output"} {
        return $pin
    }
    return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc slew_drivers {report_file} {
    set drivers {}
    foreach pin [slew_pins $report_file] {
        foreach driver_pin [net_driver $pin] {
            set name [get_full_name [get_cells -of_objects $driver_pin]]
            if {[lsearch -exact $drivers $name] < 0} {
                lappend drivers $name
            }
        }
    }
    return $drivers
}

# Loads still over the limit behind a driver that has no stronger cell of
# its kind get a buffer halfway along the wire, between the driver and the
# middle of those loads, which drives them alone. The scan controls' case
# analysis is lifted for the search, as for the drivers.
proc cell_centre {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A hardened block's output is placed at its pin, not at the block's centre.
proc driver_centre {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
        return [cell_centre [get_cells -of_objects $pin]]
    }
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc wire_splits {report_file buffer_cell} {
    global test_ports
    if {[info exists test_ports] && [llength $test_ports] > 0} {
        unset_case_analysis [get_ports $test_ports]
    }
    set loads {}
    foreach pin [slew_pins $report_file] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
            continue
        }
        set driver [net_driver $pin]
        if {[llength $driver] != 1 || [get_property $driver is_port]} {
            continue
        }
        # A hardened block's output has no stronger cell, and its wire is
        # split like that of a kit cell at its strongest.
        set master [get_property [get_cells -of_objects $driver] ref_name]
        set is_block [[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isBlock]
        if {!$is_block && ([stronger_master $master] ne "" || ![regexp {_ASAP7_75t_} $master])} {
            continue
        }
        dict lappend loads [get_full_name $driver] $pin
    }
    if {[info exists test_ports] && [llength $test_ports] > 0} {
        foreach sdc $::env(SDC_FILES) {
            read_sdc $sdc
        }
        set_propagated_clock [all_clocks]
        set_max_transition $::eco_max_slew [current_design]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    dict for {driver_name pins} $loads {
        set driver [get_pins $driver_name]
        lassign [driver_centre $driver] driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [cell_centre [get_cells -of_objects $pin]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
        insert_buffer -load_pins $pins -buffer_cell $buffer_cell -location [list $x $y] \
            -buffer_name slew_split -net_name slew_split
        incr added
    }
    puts "ECO [dict size $loads] nets over the slew limit behind their strongest driver, $added buffers halfway"
    return $added
}

# The constraints hold the scan controls constant, and the timer gives the
# nets they feed no slew, so the drivers are looked for with that case
# analysis lifted and the constraints are read again afterwards. Sign-off
# limits the slew on those nets all the same.
# -----------------------------------------------------------------------------
# Late paths' drivers, judged on the routed wires
# -----------------------------------------------------------------------------
# Timing repair in this stage works on global-route wires, and on the top it
# left paths late whose extraction shows one weak driver on a long net (a
# BUFx2 taking 160 ps over 21 fF, run r13). On each late path the stage
# with the largest delay of its own and of the wire after it, among cells
# that have a stronger cell of their kind, takes the stronger cell. A change
# stays if its end gains, the worst slack does not fall and the worst hold
# slack neither falls nor drops under its margin; else it is taken back and
# the next slowest stage is tried, up to three. The timer reads the
# extracted wires throughout.
proc path_stages {path} {
    set stages {}
    set last_arrival {}
    set last_pin {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last_arrival ne ""} {
            lappend stages [list $last_pin $pin [expr {$arrival - $last_arrival}]]
        }
        set last_arrival $arrival
        set last_pin $pin
    }
    return $stages
}

proc worst_hold {} {
    set path [lindex [find_timing_paths -path_delay min -corner fast] 0]
    if {$path eq ""} {
        return 1e30
    }
    return [get_property $path slack]
}

proc upsize_late_drivers {margin hold_margin passes} {
    set kept 0
    set tried 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set changed 0
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            # Delay of each driving cell with the wire after it. Cells are
            # kept as objects, since flop names carry brackets.
            set delay {}
            set cells {}
            foreach stage [path_stages $path] {
                lassign $stage from to time
                set driver ""
                if {[get_property $from direction] eq "output" && ![get_property $from is_port]} {
                    set driver $from
                } elseif {[get_property $to direction] eq "output" && ![get_property $to is_port]} {
                    set driver $to
                }
                if {$driver eq ""} {
                    continue
                }
                set cell [get_cells -of_objects $driver]
                set name [get_full_name $cell]
                if {![dict exists $delay $name]} {
                    dict set delay $name 0.0
                    dict set cells $name $cell
                }
                dict set delay $name [expr {[dict get $delay $name] + $time}]
            }
            # The three slowest stages that have a stronger cell are tried
            # in turn, until one is kept.
            set candidates {}
            dict for {name time} $delay {
                if {[[sta::sta_to_db_inst [dict get $cells $name]] isDoNotTouch]} {
                    continue
                }
                set master [get_property [dict get $cells $name] ref_name]
                set stronger [stronger_master $master]
                if {$stronger ne ""} {
                    lappend candidates [list $time [dict get $cells $name] $master $stronger]
                }
            }
            set end_pin [get_property $path endpoint]
            foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 2] {
                lassign $candidate time cell master stronger
                set end_before [end_slack $end_pin max slow]
                set worst_before [sta::worst_slack_cmd max]
                set hold_before [worst_hold]
                replace_cell $cell $stronger
                incr tried
                set hold_after [worst_hold]
                if {[end_slack $end_pin max slow] > $end_before + 0.5 && [sta::worst_slack_cmd max] >= $worst_before
                    && ($hold_after >= $hold_before || $hold_after >= $hold_margin)} {
                    incr kept
                    incr changed
                    break
                }
                replace_cell $cell $master
            }
        }
        if {$changed == 0} {
            break
        }
    }
    puts "ECO $kept of $tried stronger drivers kept on late paths"
    return $kept
}

# -----------------------------------------------------------------------------
# Hold misses that timing repair leaves
# -----------------------------------------------------------------------------
# Timing repair can leave hold misses on paths that have the setup slack to
# mend them (RSZ-0064), such as the event inputs, whose window at a slice
# lies between the top's budget at the slow corner and its hold need at the
# fast one. Each such end gets delay cells at its own pin, one at a time,
# while its slow-corner setup slack stays above the margin; a cell that
# takes it below is taken out again. The settings name a cell whose fast
# corner keeps a large share of its slow delay.
proc end_slack {pin path_delay corner} {
    set path [lindex [find_timing_paths -to $pin -path_delay $path_delay -corner $corner] 0]
    if {$path eq ""} {
        return 1e30
    }
    return [get_property $path slack]
}

proc hold_delay_cells {hold_margin setup_margin cell most} {
    set added {}
    set ends {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        lappend ends [get_full_name $pin]
    }
    foreach name $ends {
        for {set count 0} {$count < $most} {incr count} {
            set pin [get_pins $name]
            if {[end_slack $pin min fast] >= $hold_margin} {
                break
            }
            set inst [insert_buffer -load_pins $pin -buffer_cell $cell \
                -buffer_name hold_delay -net_name hold_delay]
            if {[end_slack [get_pins $name] max slow] < $setup_margin} {
                remove_buffers [get_full_name $inst]
                break
            }
            lappend added [get_full_name $inst]
        }
    }
    puts "ECO [llength $ends] ends under the hold margin after repair, [llength $added] delay cells added"
    return $added
}

proc slew_fixes {report_file} {
    global test_ports
    set lifted 0
    if {[info exists test_ports] && [llength $test_ports] > 0} {
        unset_case_analysis [get_ports $test_ports]
        set lifted 1
    }
    set drivers [slew_drivers $report_file]
    if {$lifted} {
        foreach sdc $::env(SDC_FILES) {
            read_sdc $sdc
        }
        set_propagated_clock [all_clocks]
        set_max_transition $::eco_max_slew [current_design]
    }
    set fixes {}
    foreach name $drivers {
        if {[[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} {
            puts "ECO $name is kept as it is and not strengthened"
            continue
        }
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
source $flow_dir/port_buffers.tcl
source $flow_dir/test_tree.tcl
source $flow_dir/clock_leaves.tcl

# -----------------------------------------------------------------------------
# Rounds of repair
# -----------------------------------------------------------------------------
# Each round reads the routed wires' extraction, repairs on it and routes
# the touched nets again. A level's settings may ask for more than one
# round, where the extraction after a round still shows misses that the
# next can take.
if {![info exists eco_rounds]} {
    set eco_rounds 1
}
if {![info exists eco_setup_margin]} {
    set eco_setup_margin $routed_setup_margin
}
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {

    if {$eco_round == 1} {
        extracted_timing "before"
    } else {
        extracted_timing "before round $eco_round"
    }
    set upsized 0
    if {[info exists eco_driver_passes] && $eco_driver_passes > 0} {
        set upsized [upsize_late_drivers $eco_setup_margin $routed_hold_margin $eco_driver_passes]
    }

    # -----------------------------------------------------------------------------
    # Hold buffers that a late path carries without need
    # -----------------------------------------------------------------------------
    # Hold is repaired at each stage on that stage's wires, and a buffer placed
    # for a hold miss that the routed wires no longer show stays on its path.
    # On a path that misses setup, or comes within the level's removal margin
    # of it, each hold buffer goes whose fast-corner delay the path's hold
    # slack covers with the routed margin to spare. A path's
    # buffers are judged one at a time, and each taken buffer's delay comes off
    # the slack that the next one is judged against. The port buffers of late
    # port paths, which the repairs leave as placed, take the faster cell that
    # the settings name.
    set late_paths [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
        -group_path_count 100000 -endpoint_path_count 1]
    set removal_paths $late_paths
    if {[info exists eco_hold_removal_margin] && $eco_hold_removal_margin > $eco_setup_margin} {
        set removal_paths [find_timing_paths -path_delay max -corner slow -slack_max $eco_hold_removal_margin \
            -group_path_count 100000 -endpoint_path_count 1]
    }
    set removable {}
    set port_buffers {}
    foreach path $removal_paths {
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
        if {[get_property $path slack] >= $eco_setup_margin} {
            continue
        }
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

    set slew_fixes [slew_fixes $out_dir/eco_slew.rpt]
    puts "ECO [sta::max_slew_violation_count] pins over the slew limit, [expr {[llength $slew_fixes] / 2}] drivers to strengthen"

    # Leaf buffers of register clock pins over the level's slew aim
    # (flow/clock_leaves.tcl)
    set leaf_moves {}
    if {[info exists eco_clock_slew]} {
        set leaf_moves [clock_leaf_moves $eco_clock_slew $eco_clock_leaf_distance]
    }

    # -----------------------------------------------------------------------------
    # Repair and routing of the touched nets
    # -----------------------------------------------------------------------------
    # A level that meets setup and hold with the routed margins, and the slew
    # limit, on its routed wires is left as routed. Hold is judged against its
    # margin too: sign-off read the slice's hold 3 ps worse than this timer
    # (run r12).
    set early_paths [find_timing_paths -path_delay min -corner fast -slack_max $routed_hold_margin -group_path_count 1]
    if {[llength $late_paths] > 0 || [llength $removable] > 0 || [llength $early_paths] > 0
        || [llength $slew_fixes] > 0 || $upsized > 0 || [llength $leaf_moves] > 0
        || ([info exists eco_test_tree] && $eco_test_tree)} {
        remove_fillers
        global_route -start_incremental
        move_clock_leaves $leaf_moves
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
        repair_timing -setup_margin $eco_setup_margin -hold_margin $routed_hold_margin
        hold_delay_cells $routed_hold_margin $eco_setup_margin $eco_hold_cell $eco_hold_cells
        buffer_loose_ports $eco_port_buffer
        # Timing repair moves loads about, so the drivers are looked at again.
        set more_fixes [slew_fixes $out_dir/eco_slew.rpt]
        puts "ECO [expr {[llength $more_fixes] / 2}] more drivers to strengthen after timing repair"
        foreach {name master} $more_fixes {
            replace_cell $name $master
        }
        if {[info exists eco_split_buffer]} {
            wire_splits $out_dir/eco_slew.rpt $eco_split_buffer
        }
        # The scan-control tree last, on the round's final netlist
        # (flow/test_tree.tcl)
        if {[info exists eco_test_tree] && $eco_test_tree} {
            repair_test_tree $test_ports $test_slew_margin $eco_port_buffer
        }
        detailed_placement
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $out_dir/route_drc.rpt -verbose 1
    } else {
        puts "ECO nothing to repair"
        break
    }

}

# -----------------------------------------------------------------------------
# Slew on the last round's wires
# -----------------------------------------------------------------------------
# The last round's repairs are judged on estimates for the nets that they
# touch, and its routing can leave such a net over the slew limit: a slice
# output's wire to a top register read 353 ps at the slow corner after run
# r22's ECO. Where a level asks for it, the routed wires are extracted once
# more, and only their slew is repaired, by stronger drivers and by buffers
# halfway, with no timing repair after.
if {[info exists eco_slew_pass] && $eco_slew_pass} {
    extracted_timing "before the slew pass"
    set slew_fixes [slew_fixes $out_dir/eco_slew.rpt]
    puts "ECO slew pass: [sta::max_slew_violation_count] pins over the slew limit, [expr {[llength $slew_fixes] / 2}] drivers to strengthen"
    if {[sta::max_slew_violation_count] > 0} {
        remove_fillers
        global_route -start_incremental
        foreach {name master} $slew_fixes {
            replace_cell $name $master
        }
        wire_splits $out_dir/eco_slew.rpt $eco_split_buffer
        detailed_placement
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $out_dir/route_drc.rpt -verbose 1
    }
}

# -----------------------------------------------------------------------------
# Faster flavours on the last late paths
# -----------------------------------------------------------------------------
# Routing after the last repair leaves a few ends a few ps late: run r25's
# routed top missed by 1.96 ps at a wide tier adder whose path held an LVT
# XNOR2 (53 ps) and an LVT AO331 (35 ps). A cell of another threshold
# flavour has the same footprint and pins, so it needs no new routing. Where
# a level lists flavours, fastest first, each stage of a path under the
# margin, slowest stage first, takes the next faster flavour of its cell; a
# swap stays if its end gains, the worst slack does not fall and the worst
# hold slack neither falls nor drops under its margin, else it is taken
# back. The timer reads the routed wires' extraction throughout.
proc faster_flavour {master flavours} {
    global dont_use
    if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour]} {
        return ""
    }
    set index [lsearch -exact $flavours $flavour]
    if {$index <= 0} {
        return ""
    }
    set other "$stem[lindex $flavours [expr {$index - 1}]]"
    if {[lsearch -exact $dont_use $other] >= 0 || [get_lib_cells -quiet */$other] eq ""} {
        return ""
    }
    return $other
}

proc launch_leaf_candidate {path flavours} {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        return ""
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    set leaf [get_cells -of_objects $driver]
    if {[[sta::sta_to_db_inst $leaf] isDoNotTouch]} {
        return ""
    }
    set master [get_property $leaf ref_name]
    set other [faster_flavour $master $flavours]
    if {$other eq "" || ![regexp {^BUF} $master]} {
        return ""
    }
    return [list 0.0 $leaf $master $other]
}

proc flavour_swaps {margin hold_margin flavours passes} {
    set kept 0
    set tried 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set changed 0
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set candidates {}
            set seen {}
            foreach stage [path_stages $path] {
                lassign $stage from to time
                if {[get_property $to is_port] || [get_property $to direction] ne "output"} {
                    continue
                }
                set cell [get_cells -of_objects $to]
                set name [get_full_name $cell]
                if {[lsearch -exact $seen $name] >= 0 || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                    continue
                }
                lappend seen $name
                set master [get_property $cell ref_name]
                set other [faster_flavour $master $flavours]
                if {$other ne ""} {
                    lappend candidates [list $time $cell $master $other]
                }
            }
            # Last, the buffer that clocks the launching register, whose
            # faster flavour launches it earlier; its other registers
            # capture earlier too, which the total slack judges.
            set launch_leaf [launch_leaf_candidate $path $flavours]
            set ordered [lsort -real -decreasing -index 0 $candidates]
            if {$launch_leaf ne ""} {
                lappend ordered $launch_leaf
            }
            set end_pin [get_property $path endpoint]
            foreach candidate $ordered {
                if {[end_slack $end_pin max slow] >= $margin} {
                    break
                }
                lassign $candidate time cell master other
                set end_before [end_slack $end_pin max slow]
                set worst_before [sta::worst_slack_cmd max]
                set tns_before [sta::total_negative_slack_cmd max]
                set hold_before [worst_hold]
                replace_cell $cell $other
                incr tried
                set hold_after [worst_hold]
                if {[end_slack $end_pin max slow] > $end_before + 0.2 && [sta::worst_slack_cmd max] >= $worst_before
                    && [sta::total_negative_slack_cmd max] >= $tns_before
                    && ($hold_after >= $hold_before || $hold_after >= $hold_margin)} {
                    incr kept
                    incr changed
                    continue
                }
                replace_cell $cell $master
            }
        }
        if {$changed == 0} {
            break
        }
    }
    puts "ECO $kept of $tried faster flavours kept on late paths"
    return $kept
}

# -----------------------------------------------------------------------------
# The slices' clock branch, trimmed by its buffers' flavours
# -----------------------------------------------------------------------------
# A slice's clock pin moves its inputs' and its outputs' setup slack in
# opposite directions: run r25's routed tops read a slice's event inputs at
# +17 ps and its ready outputs at -2.8 (build b), and another slice's inputs
# at -2.5 with its outputs at +1.7 (build c). Each buffer of the branch
# that clocks the slices alone, from the branch's root down to the cells
# that drive the pins, takes the flavour, among those listed, that gives
# the largest minimum of the worst input and output setup slacks of the
# slices below it, while every hold slack of those slices at the fast
# corner stays above the margin or does not fall. The pins' drivers come
# first and the root last, in sweeps until none moves (four at most): a
# buffer high in the branch moves all its slices by a coarse step, and the
# next sweep's pin drivers share out the rest. The cells keep their
# footprint and pins.
proc slice_side_slacks {slice} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $slice] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        lappend slacks [least_slack [find_timing_paths -to $inputs -path_delay $delay -corner $corner]]
        lappend slacks [least_slack [find_timing_paths -through $outputs -path_delay $delay -corner $corner]]
    }
    return $slacks
}

# The worst of the paths that a search gives, one for each path group
proc least_slack {paths} {
    set least 1e30
    foreach path $paths {
        set least [expr {min($least, [get_property $path slack])}]
    }
    return $least
}

# Buffers of the slices' clock branch, each with the slices below it, the
# pins' drivers first. A buffer joins only if every load of its output is
# a slice's clock pin or another buffer of the branch.
proc slice_branch {slices} {
    set below [dict create]
    set loads_of [dict create]
    foreach slice $slices {
        set name [get_full_name $slice]
        set pin [get_pins $name/clk]
        while {1} {
            set net [get_nets -of_objects $pin]
            set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver_pin] != 1} {
                break
            }
            set driver [get_cells -of_objects $driver_pin]
            if {![regexp {^BUF} [get_property $driver ref_name]]} {
                break
            }
            set driver_name [get_full_name $driver]
            dict lappend below $driver_name $name
            dict set loads_of $driver_name [get_pins -of_objects $net -filter "direction == input"]
            set pin [get_pins -of_objects $driver -filter "direction == input"]
        }
    }
    set allowed {}
    foreach slice $slices {
        lappend allowed [get_full_name $slice]/clk
    }
    dict for {driver_name slice_names} $below {
        lappend allowed [get_full_name [get_pins -of_objects [get_cells $driver_name] -filter "direction == input"]]
    }
    set branch {}
    dict for {driver_name slice_names} $below {
        set own 1
        foreach load [dict get $loads_of $driver_name] {
            if {[lsearch -exact $allowed [get_full_name $load]] < 0} {
                set own 0
            }
        }
        if {$own} {
            lappend branch [list [llength [lsort -unique $slice_names]] $driver_name [lsort -unique $slice_names]]
        }
    }
    return [lsort -integer -increasing -index 0 $branch]
}

# Setup and hold of the slices named: the minimum of the worst input and
# output setup slacks, and each slice's two hold slacks
proc branch_slacks {slice_names} {
    set least 1e30
    set holds {}
    foreach name $slice_names {
        lassign [slice_side_slacks [get_cells $name]] setup_in setup_out hold_in hold_out
        set least [expr {min($least, $setup_in, $setup_out)}]
        lappend holds $hold_in $hold_out
    }
    return [list $least $holds]
}

proc trim_slice_clocks {master flavours hold_margin} {
    set moved 0
    set slices [get_cells -filter "ref_name == $master" *]
    set branch [slice_branch $slices]
    for {set sweep 1} {$sweep <= 4} {incr sweep} {
        set changed 0
        foreach entry $branch {
            lassign $entry count driver_name slice_names
            set driver [get_cells $driver_name]
            set own [get_property $driver ref_name]
            if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $own -> stem flavour]} {
                continue
            }
            lassign [branch_slacks $slice_names] best holds
            set before $best
            set best_master $own
            foreach other_flavour $flavours {
                set other "$stem$other_flavour"
                if {$other eq $own || [get_lib_cells -quiet */$other] eq ""} {
                    continue
                }
                replace_cell $driver $other
                lassign [branch_slacks $slice_names] trial trial_holds
                set holds_kept 1
                foreach hold $holds trial_hold $trial_holds {
                    if {$trial_hold < $hold_margin && $trial_hold < $hold} {
                        set holds_kept 0
                    }
                }
                if {$holds_kept && $trial > $best + 0.2} {
                    set best_master $other
                    set best $trial
                }
                replace_cell $driver $own
            }
            if {$best_master ne $own} {
                replace_cell $driver $best_master
                incr changed
                puts [format "ECO clock branch, sweep %d: %s (%d slices) %s to %s, least setup %+.1f to %+.1f" \
                    $sweep $driver_name $count $own $best_master $before $best]
            }
        }
        incr moved $changed
        if {$changed == 0} {
            break
        }
    }
    foreach slice $slices {
        puts [format "ECO %s: setup in %+.1f out %+.1f, hold in %+.1f out %+.1f" [get_full_name $slice] \
            {*}[slice_side_slacks $slice]]
    }
    return $moved
}

# The flavour pass runs first, since a slice's port buffer in a slow
# flavour takes from the margin that the trim shares out (build c's
# ev2_ing_ready took 37 ps through an RVT BUFx2, ev0_ing_ready 25 through an
# SLVT one), and again after the trim, on what the trim left.
set fine_passes {}
if {[info exists eco_flavours] && [llength $eco_flavours] > 1} {
    lappend fine_passes flavours
}
if {[info exists eco_slice_flavours] && [info exists slice_master]} {
    lappend fine_passes trim
    if {[llength $fine_passes] > 1} {
        lappend fine_passes flavours
    }
}
# The passes read the extraction command's parasitics where the make files
# give one, since the trim moves the slices' pins by a few picoseconds.
set outside_extraction [expr {[llength $fine_passes] > 0 && [info exists ::env(EXTRACT_RUN)]
    && $::env(EXTRACT_RUN) ne ""}]
if {[llength $fine_passes] > 0} {
    if {$outside_extraction} {
        outside_parasitics "before the flavour passes"
    } else {
        extracted_timing "before the flavour passes"
    }
    foreach fine_pass $fine_passes {
        if {$fine_pass eq "flavours"} {
            flavour_swaps $eco_setup_margin $routed_hold_margin $eco_flavours $eco_flavour_passes
        } else {
            trim_slice_clocks $slice_master $eco_slice_flavours $routed_hold_margin
        }
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
    }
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
# A level whose passes read the extraction command's parasitics takes its
# final ones from that command too.
if {$outside_extraction} {
    file copy -force [outside_parasitics "final" $out_dir/final.def] $out_dir/final.spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/final.spef
}
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef

set stage route
source $flow_dir/report.tcl
