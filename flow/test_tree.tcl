# =============================================================================
# test_tree.tcl  --  the scan-control nets' buffer tree, after timing repair
# =============================================================================

# The constraints hold the scan controls constant, so timing repair sees no
# slew on the nets behind them and may strip or leave their buffers, while
# sign-off limits that slew all the same. Where a level keeps those buffers
# from the repairs (keep_test_buffers), nothing can size them on the routed
# wires either. The ECO therefore rebuilds the tree after its last timing
# repair of each round: the tree's buffers and inverters are freed, each
# port gets a buffer of its own, every other net is held, slew repair runs
# with the case analysis lifted, and
# the tree, with the buffers that this adds, is held again for the repairs
# that follow. Called within incremental global routing, so that the touched
# nets are routed again.

# Nets and cells of the tree behind a net, through buffers and inverters
proc test_tree {net} {
    set nets [list $net]
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
            continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [test_tree [$output getNet]] more_nets more_cells
                lappend nets {*}$more_nets
                lappend cells {*}$more_cells
            }
        }
    }
    return [list $nets $cells]
}

proc test_tree_of_ports {ports} {
    set block [ord::get_db_block]
    set nets {}
    set cells {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "test_tree.tcl: no net on port $port"
        }
        lassign [test_tree [$bterm getNet]] port_nets port_cells
        lappend nets {*}$port_nets
        lappend cells {*}$port_cells
    }
    return [list $nets $cells]
}

# A port's net that meets anything but a single buffer gets one buffer that
# takes all its loads, since slew repair leaves nets that a port drives as
# they are: on run r22's first build, timing repair took the buffers off
# scan_mode before the tree was rebuilt, and the port then drove the four
# slices' pins alone (2.8 ns of slew).
proc test_port_buffers {ports buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach port $ports {
        set net [[$block findBTerm $port] getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        set held {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} {
                lappend held $inst
                $inst setDoNotTouch 0
            }
        }
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
            -buffer_name test_port -net_name ${port}_tree
        foreach inst $held {
            $inst setDoNotTouch 1
        }
        incr added
    }
    return $added
}

proc repair_test_tree {ports slew_margin buffer_cell} {
    set block [ord::get_db_block]
    lassign [test_tree_of_ports $ports] nets cells
    set cells_before [llength $cells]
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
    set port_buffers [test_port_buffers $ports $buffer_cell]
    lassign [test_tree_of_ports $ports] nets cells
    # Every net outside the tree is held for the repair, and released after.
    set tree_nets [dict create]
    foreach net $nets {
        dict set tree_nets [$net getName] 1
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $tree_nets [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    unset_case_analysis [get_ports $ports]
    set insts_before [llength [$block getInsts]]
    repair_case_nets -slew_margin $slew_margin
    set added [expr {[llength [$block getInsts]] - $insts_before}]
    foreach net $held {
        $net setDoNotTouch 0
    }
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    lassign [test_tree_of_ports $ports] nets cells
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    puts "TESTTREE [llength $nets] nets, $cells_before buffers and inverters before, $port_buffers port buffers and $added repair cells added, [llength $cells] held"
    return $added
}
