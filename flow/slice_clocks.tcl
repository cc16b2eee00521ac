# =============================================================================
# slice_clocks.tcl  --  slice clock pins delayed onto the top's mean
# =============================================================================

# The tree aims each slice clock pin early by the latency in the slice's
# timing view, but that figure is not the port registers' latency, and the
# tree adds its own skew. Each pin is therefore delayed one buffer at a time
# while the next buffer would bring its port registers nearer the top's mean
# at the corner that lies farther from it. A buffer delays the slow corner
# about 1.6 times as much as the fast one, so neither corner alone decides.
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

foreach slice [get_cells -filter "ref_name == $slice_master" *] {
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
