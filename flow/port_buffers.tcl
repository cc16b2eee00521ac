# =============================================================================
# port_buffers.tcl  --  one buffer on each input port's net
# =============================================================================

# Port buffering leaves out a port whose net reaches a cell held as placed
# (the reset synchronizers' bypass gates), and slew repair may then split
# that port's loads so that a synchronizer's clear sits on the port's own
# net beside a new buffer. Each input port that is no clock source and
# whose net meets anything but a single buffer gets one buffer that takes
# every load, and its net is then held, so that no later repair puts logic
# back on it. Cells held as placed are released for the one edit only. The
# scan controls, which the constraints hold constant, are left as slew
# repair built them: a buffer put on them here would drive their whole net
# without repair.
proc buffer_loose_ports {buffer_cell} {
    global test_ports
    set block [ord::get_db_block]
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set buffered {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [lsearch -exact $clock_sources $name] >= 0 || [lsearch -exact $test_ports $name] >= 0} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            continue
        }
        if {[llength $loads] == 1} {
            set master [[[lindex $loads 0] getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                continue
            }
        }
        set held {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} {
                lappend held [$inst getName]
                $inst setDoNotTouch 0
            }
        }
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
            -buffer_name port_buffer -net_name ${name}_buffered
        foreach inst_name $held {
            [$block findInst $inst_name] setDoNotTouch 1
        }
        $net setDoNotTouch 1
        lappend buffered "$name ([llength $loads] loads)"
    }
    puts "PORTS [llength $buffered] input ports given a buffer of their own: [join $buffered {, }]"
    return [llength $buffered]
}
