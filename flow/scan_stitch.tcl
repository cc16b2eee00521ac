# =============================================================================
# scan_stitch.tcl  --  scan chains stitched by location
# =============================================================================

set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove the tie cells and buffers that drove a scan output in the netlist.
proc sweep_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE|INV)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        sweep_dead_net $input
    }
}

# Scan flops behind one clock port, through buffers, inverters and clock gates.
proc clock_flops {port} {
    set queue [list [port_net $port]]
    set seen {}
    set flops {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master] && $pin in {A CLK}} {
                foreach out [$inst getITerms] {
                    set next [$out getNet]
                    if {[$out isOutputSignal] && $next ne "NULL" && [lsearch -exact $seen $next] < 0} {
                        lappend seen $next
                        lappend queue $next
                    }
                }
            }
        }
    }
    return $flops
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# -----------------------------------------------------------------------------
# Chains per clock
# -----------------------------------------------------------------------------
# The flops of a clock are cut into vertical strips of equal count, one chain
# a strip. A chain runs down the west half of its strip and back up the east
# half, so it starts and ends near the north edge, where its ports are.
set scan_enable [port_net scan_en]
set chain_report {}

foreach {clock chains} $scan_chains {
    set placed {}
    foreach inst [clock_flops $clock] {
        lassign [location $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set count [llength $placed]
    set per_chain [expr {double($count) / [llength $chains]}]

    set index 0
    foreach chain $chains {
        set strip [lrange $placed [expr {int(round($index * $per_chain))}] [expr {int(round(($index + 1) * $per_chain)) - 1}]]
        incr index
        set middle [lindex [lindex $strip [expr {[llength $strip] / 2}]] 1]
        set west {}
        set east {}
        foreach entry $strip {
            if {[lindex $entry 1] < $middle} {
                lappend west $entry
            } else {
                lappend east $entry
            }
        }
        set order [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]]

        # A chain must not end on the first stage of a synchronizer.
        set last [lindex [lindex $order end] 0]
        foreach pattern $sync_first_stage {
            if {[llength $order] > 1 && [string match $pattern [$last getName]]} {
                set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
                break
            }
        }

        set previous [port_net "scan_in\[$chain\]"]
        set names {}
        foreach entry $order {
            set flop [lindex $entry 0]
            [$flop findITerm SI] connect $previous
            [$flop findITerm SE] connect $scan_enable
            set previous [output_net $flop QN]
            lappend names [$flop getName]
        }

        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            sweep_dead_net $old_net
        }
        $out_port connect $previous
        lappend chain_report $chain $clock $names
    }
}

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------
# One line a chain: index, clock and the flops from scan_in to scan_out.
# Every SDFH stage inverts, since it has QN alone.
set listing [open $out_dir/scan_chains.txt w]
foreach {chain clock names} $chain_report {
    puts $listing "$chain $clock $names"
    puts "SCAN chain $chain on $clock: [llength $names] flops"
}
close $listing
