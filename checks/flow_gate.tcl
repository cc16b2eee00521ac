# =============================================================================
# flow_gate.tcl  --  routed level facts for the flow gate
# =============================================================================

set level $::env(LEVEL)
source $::env(TECH_TCL)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# A routed database is read as it is. A DEF, as the self-test gives, needs
# the kit's LEFs first.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [set ${corner}_libs] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty -corner slow $::env(BLOCK_LIB)
    read_liberty -corner fast $::env(BLOCK_LIB_FAST)
}

if {[info exists ::env(DB)]} {
    read_db $::env(DB)
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[info exists ::env(BLOCK_LEF)]} {
        read_lef $::env(BLOCK_LEF)
    }
    read_def $::env(DEF)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every message that the timer gives while the constraints are read counts
# against them, so the markers bound the window that the gate reads. The
# timing graph is built first, because linking the corners' libraries gives
# messages of its own.
set ::clock_tree_built 1
report_tns
puts "GATE begin sdc"
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
puts "GATE end sdc"
set_propagated_clock [all_clocks]

# The port budgets count from the registers' mean arrival, which the
# constraints take from the wires present when they are read, so they are
# read once more on the extracted wires. Only the first reading is judged.
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
} else {
    estimate_parasitics -placement
}

puts "GATE begin constrained"
# rst_n has a bound and no input delay by design, so inputs without a delay
# are left to sign-off and the gate looks at the endpoints.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "GATE end constrained"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each macro lies inside the core, on the manufacturing grid, fixed, and
# clear of every other macro.
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "GATE fault macros $name is [$inst getPlacementStatus], not fixed"
        incr macro_faults
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        puts "GATE fault macros $name off the manufacturing grid at $x $y"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "GATE fault macros $name outside the core"
        incr macro_faults
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            puts "GATE fault macros [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            incr macro_faults
        }
    }
}
puts "GATE count macros $macro_faults of [llength $macros] macros"

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
set supply_faults 0
set supply_pins   0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$supply_faults < 20} {
                puts "GATE fault supply [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr supply_faults
        }
    }
}
puts "GATE count supply $supply_faults of $supply_pins supply pins"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# A signal net with two or more pins must have wires, and its wires must
# join every pin.
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 20} {
            puts "GATE fault nets [$net getName] has no wires"
        }
        incr unrouted
    }
}
puts "GATE begin wiring"
set opens [check_wiring]
puts "GATE end wiring"
puts "GATE count nets [expr {$unrouted + $opens}] of $signal_nets nets ($unrouted unrouted, $opens wiring faults)"

# The router's own report of its last iteration
set violations 0
if {[info exists ::env(DRC_REPORT)]} {
    if {![file exists $::env(DRC_REPORT)]} {
        puts "GATE fault drc no report at $::env(DRC_REPORT)"
        set violations -1
    } else {
        set channel [open $::env(DRC_REPORT)]
        foreach line [split [read $channel] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $channel
    }
} else {
    puts "GATE fault drc no router report given"
    set violations -1
}
puts "GATE count drc $violations router violations"

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# Setup at the slow corner and hold at both, in the constraints' units.
with_output_to_variable setup_text {
    report_worst_slack -max -digits 2
}
with_output_to_variable hold_text {
    report_worst_slack -min -digits 2
}
regexp {([-0-9.]+)\s*$} [string trim $setup_text] -> setup
regexp {([-0-9.]+)\s*$} [string trim $hold_text] -> hold
puts "GATE slack setup $setup"
puts "GATE slack hold $hold"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "GATE done $level"
