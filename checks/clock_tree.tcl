# =============================================================================
# clock_tree.tcl  --  insertion delay and skew of one level
# =============================================================================

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set mode    $::env(MODE)
source $::env(TECH_TCL)

# Port registers must lie within the smaller of 5% of the period and 30 ps
# of the mean arrival, which is the specification's limit on ASAP7.
set port_share  0.05
set port_cap_ps 30.0

if {[info exists ::env(DB)]} {
    read_db $::env(DB)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}
if {![info exists ::env(DB)]} {
    read_verilog $::env(NETLIST)
    link_design $level
}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# A netlist alone has no placement, so its wires count as nothing.
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics extracted
} elseif {[info exists ::env(DB)]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics none
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Registers reached from a data input port, or reaching a data output port,
# through combinational cells only. Clocks, resets and scan ports are left
# out, because they reach every register.
set block [ord::get_db_block]
set skipped_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode scan_in* scan_out*}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

# The database escapes brackets in names and the timer does not.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc skipped {name} {
    foreach pattern $::skipped_ports {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc trace_ports {direction} {
    set found [dict create]
    set seen [dict create]
    set queue {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne $direction || [skipped [$bterm getName]]} {
            continue
        }
        if {[$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set facing [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$facing} {
                continue
            }
            if {[is_register $inst]} {
                dict set found [plain_name $inst] 1
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                set onward [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$onward && $next ne "NULL" && ![dict exists $seen $next]} {
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $found]
}

set port_registers [lsort -unique [concat [trace_ports INPUT] [trace_ports OUTPUT]]]

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [plain_name $inst] 1
    }
}

# -----------------------------------------------------------------------------
# Arrivals by clock
# -----------------------------------------------------------------------------
puts "CLOCKS $level mode $mode corner $corner, parasitics $parasitics"
puts [format "CLOCKS %-10s %8s %9s %9s %9s %9s %8s %9s %9s %s" \
    clock registers "min ps" "max ps" "mean ps" "skew ps" ports "worst ps" "limit ps" result]

set failed 0
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    set limit  [expr {min($port_share * $period, $port_cap_ps)}]

    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_name [get_property $pin instance]]
        if {[dict exists $macros $instance]} {
            continue
        }
        dict set arrivals $instance [get_property $pin arrival_max_rise]
    }
    if {[dict size $arrivals] == 0} {
        puts "CLOCKS $name: no registers"
        set failed 1
        continue
    }

    set values [dict values $arrivals]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]

    set ports 0
    set worst 0.0
    set worst_register ""
    foreach register $port_registers {
        if {![dict exists $arrivals $register]} {
            continue
        }
        incr ports
        set offset [expr {[dict get $arrivals $register] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_register $register
        }
    }

    set result PASS
    if {abs($worst) > $limit} {
        set result FAIL
        set failed 1
    }
    puts [format "CLOCKS %-10s %8d %9.1f %9.1f %9.1f %9.1f %8d %9.1f %9.1f %s" \
        $name [llength $values] $low $high $mean [expr {$high - $low}] $ports $worst $limit $result]
    if {$worst_register ne ""} {
        puts "CLOCKS $name: farthest port register $worst_register"
    }
}

report_clock_skew -digits 1
report_clock_latency -digits 1

if {$failed} {
    puts "FAIL clock-tree $level mode $mode corner $corner"
    exit 1
}
puts "PASS clock-tree $level mode $mode corner $corner"
