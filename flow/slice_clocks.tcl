# =============================================================================
# slice_clocks.tcl  --  slice clock pins delayed onto the top's mean
# =============================================================================

# The tree aims each slice clock pin early by the latency in the slice's
# timing view, but that figure is not the port registers' latency, and the
# tree adds its own skew. Each pin is therefore delayed by its own excess at
# the slow corner, one buffer at a time, until its port registers land within
# half a buffer of the top's mean arrival.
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

proc port_offset {pin corner latency} {
    return [expr {[pin_arrival $pin $corner] + $latency - [mean_clock_arrival clk $corner]}]
}

foreach slice [get_cells -filter "ref_name == $slice_master" *] {
    set name [get_full_name $slice]
    set pin [get_pins $name/clk]
    set before [port_offset $pin slow $port_latency(slow)]
    set offset $before
    set step $slice_clock_step
    set added 0
    while {-$offset > $step / 2.0 && $added < $slice_clock_buffers} {
        insert_buffer -load_pins $pin -buffer_cell $slice_clock_buffer \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        estimate_parasitics -placement
        set last $offset
        set offset [port_offset $pin slow $port_latency(slow)]
        set step [expr {$offset - $last}]
        incr added
    }
    puts [format "CTS %s clock pin: %d buffers, port registers %.1f ps from the mean before, %.1f after (slow)" \
        $name $added $before $offset]
    puts [format "CTS %s clock pin: port registers %.1f ps from the mean (fast)" \
        $name [port_offset $pin fast $port_latency(fast)]]
}
