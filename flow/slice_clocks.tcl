# =============================================================================
# slice_clocks.tcl  --  slice port registers brought onto the top's mean
# =============================================================================

# Each slice's port registers arrive at its clock pin's arrival plus the
# port registers' latency of its timing view. The slices' branch reaches its
# pins well before the top's registers, but the slices' own trees are long,
# so their port registers first come after the top's mean. The register
# tree is then delayed as a whole, and any slice still early is delayed at
# its own pin. Each step is one buffer, taken while it brings the offset
# nearer at the corner that lies farther from the mean: a buffer delays the
# slow corner about 1.6 to 1.9 times as much as the fast one, so neither
# corner alone decides.
foreach {corner path} [list slow $::env(BLOCK_PORT_LATENCY) fast $::env(BLOCK_PORT_LATENCY_FAST)] {
    set channel [open $path]
    set port_latency($corner) [string trim [read $channel]]
    close $channel
}

proc pin_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 2 $pin
    }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2.0}]
}

proc port_offsets {pin} {
    global port_latency
    set offsets {}
    foreach corner {slow fast} {
        lappend offsets [expr {[pin_arrival $pin $corner] + $port_latency($corner) - [mean_clock_arrival clk $corner]}]
    }
    return $offsets
}

proc farthest {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

set slices [get_cells -filter "ref_name == $slice_master" *]

# -----------------------------------------------------------------------------
# Register tree behind the slices
# -----------------------------------------------------------------------------
# Where every slice's port registers come after the top's mean, the register
# tree is delayed as a whole, one buffer at a time ahead of its root, while
# that brings the farthest slice nearer at the corner that lies farther.
proc all_offsets {slices} {
    set offsets {}
    foreach slice $slices {
        lappend offsets {*}[port_offsets [get_pins [get_full_name $slice]/clk]]
    }
    return $offsets
}

proc all_late {offsets} {
    foreach offset $offsets {
        if {$offset <= 0.0} {
            return 0
        }
    }
    return 1
}

set before [all_offsets $slices]
set offsets $before
set register_steps [lrepeat [llength $slices] {*}$register_clock_steps]
set added 0
while {$added < $register_clock_buffers && [all_late $offsets] &&
       [farthest [lmap offset $offsets step $register_steps {expr {$offset - $step}}]] < [farthest $offsets]} {
    insert_buffer -load_pins [get_pins [$register_root getName]/A] -buffer_cell $register_clock_buffer \
        -buffer_name register_clock_delay -net_name register_clock_delay
    estimate_parasitics -placement
    set last $offsets
    set offsets [all_offsets $slices]
    set register_steps [lmap offset $offsets previous $last {expr {$previous - $offset}}]
    incr added
}
puts [format "CTS register tree: %d buffers ahead of its root, slice port registers from the mean (slow fast per slice) %s before, %s after" \
    $added [join [lmap offset $before {format %+.1f $offset}]] [join [lmap offset $offsets {format %+.1f $offset}]]]

# Whole buffers leave the offsets up to a step from the mean: run r25's top
# kept its slices' port registers +3.5 ps late at the slow corner and +8.7
# at the fast one, and its slice-to-port paths (the event ready outputs)
# missed setup by 2 to 3 ps while the port-to-slice inputs had 17 ps to
# spare. Where the settings list threshold flavours, each delay buffer may
# then take another flavour of its cell, which keeps its footprint and its
# place, one buffer at a time while that brings the farthest offset nearer.
proc cell_flavour {master flavour} {
    if {![regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavour" other] || $other eq $master} {
        return ""
    }
    if {[get_lib_cells -quiet */$other] eq ""} {
        return ""
    }
    return $other
}

if {[info exists register_clock_flavours] && $added > 0} {
    set chain [get_cells -quiet register_clock_delay*]
    set fine_before $offsets
    set swapped 0
    foreach cell $chain {
        set master [get_property $cell ref_name]
        set best_master $master
        set best_offsets $offsets
        foreach flavour $register_clock_flavours {
            set other [cell_flavour $master $flavour]
            if {$other eq ""} {
                continue
            }
            replace_cell $cell $other
            estimate_parasitics -placement
            set trial [all_offsets $slices]
            if {[farthest $trial] < [farthest $best_offsets] - 0.1} {
                set best_master $other
                set best_offsets $trial
            }
            replace_cell $cell $master
        }
        if {$best_master eq $master} {
            break
        }
        replace_cell $cell $best_master
        set offsets $best_offsets
        incr swapped
    }
    estimate_parasitics -placement
    set offsets [all_offsets $slices]
    puts [format "CTS register tree: %d of %d delay buffers in another flavour, slice port registers from the mean %s before, %s after" \
        $swapped [llength $chain] [join [lmap offset $fine_before {format %+.1f $offset}]] \
        [join [lmap offset $offsets {format %+.1f $offset}]]]
}

# -----------------------------------------------------------------------------
# Each slice's pin
# -----------------------------------------------------------------------------
foreach slice $slices {
    set name [get_full_name $slice]
    set pin [get_pins $name/clk]
    set before [port_offsets $pin]
    set offsets $before
    set steps $slice_clock_steps
    set added 0
    while {$added < $slice_clock_buffers &&
           [farthest [lmap offset $offsets step $steps {expr {$offset + $step}}]] < [farthest $offsets]} {
        insert_buffer -load_pins $pin -buffer_cell $slice_clock_buffer \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        estimate_parasitics -placement
        set last $offsets
        set offsets [port_offsets $pin]
        set steps [lmap offset $offsets previous $last {expr {$offset - $previous}}]
        incr added
    }
    puts [format "CTS %s clock pin: %d buffers, port registers from the mean %+.1f slow %+.1f fast before, %+.1f slow %+.1f fast after" \
        $name $added {*}$before {*}$offsets]
}
