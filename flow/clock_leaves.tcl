# =============================================================================
# clock_leaves.tcl  --  leaf buffers far from the registers that they clock
# =============================================================================

# The tree builder can place a leaf buffer well away from its registers: one
# of the top's stood 49 um from its registers' centre, whose six far clock
# pins then read 69.6 ps of slew at the slow corner on the routed wires and
# 62.0 ps at the typical one in sign-off, over the specification's 60 (run
# r21). The tree is built to a slew aim at placement, and no later stage
# judges clock pins. On the routed wires, each register clock pin over the
# level's aim is looked up; where its leaf buffer lies outside the box of
# the pins that it drives, and further than the level's distance from their
# centre, the buffer moves to that centre. A buffer inside that box is left
# where it is: on run r22's first build, a leaf whose registers stood in two
# groups 40 um apart was moved to their centre, between the groups, and its
# worst pin went from 60.3 to 67.3 ps. The buffer's input wire grows by about as much as
# its output wire shrinks, so the registers' arrival moves little, and the
# length is driven from the branch buffer, whose load is a few buffer
# inputs rather than the registers' pins. Timing repair follows.

# Moves planned on the current timing: a list of {instance x y} in microns
proc clock_leaf_moves {slew_aim distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slow_pins 0
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $slew_aim} {
            continue
        }
        incr slow_pins
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set leaves [get_full_name $net] 1
        }
    }
    set moves {}
    set centred 0
    foreach net_name [dict keys $leaves] {
        set net [$block findNet $net_name]
        set driver ""
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set xs {}
        set ys {}
        set blocks 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                incr blocks
            }
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set driver_x $x
                set driver_y $y
            } else {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend xs $x
                lappend ys $y
                incr count
            }
        }
        # A leaf that clocks an SRAM or a slice stays: their centre lies
        # inside a macro, where no buffer can stand.
        if {$driver eq "" || $count == 0 || $blocks > 0 || [$driver isDoNotTouch]
            || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set away [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}]
        set inside [expr {$driver_x >= [tcl::mathfunc::min {*}$xs] && $driver_x <= [tcl::mathfunc::max {*}$xs]
                          && $driver_y >= [tcl::mathfunc::min {*}$ys] && $driver_y <= [tcl::mathfunc::max {*}$ys]}]
        if {$inside || $away <= $distance} {
            incr centred
            continue
        }
        lappend moves [list [$driver getName] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $away]
    }
    puts [format "CLOCKLEAF %d register clock pins over %.1f ps on %d leaves, %d leaf buffers to move, %d left (inside their registers' box or within %.1f um of their centre)" \
        $slow_pins $slew_aim [dict size $leaves] [llength $moves] $centred $distance]
    return $moves
}

# Moves the buffers; detailed placement legalizes them afterwards.
proc move_clock_leaves {moves} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach move $moves {
        lassign $move name x y away
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
        set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        puts [format "CLOCKLEAF %s moved %.1f um to (%.1f, %.1f)" $name $away $x $y]
    }
}
