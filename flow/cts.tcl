# =============================================================================
# cts.tcl  --  clock tree, setup and hold repair
# =============================================================================

set stage_input placed
source [file join [file dirname [file normalize [info script]]] open.tcl]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well before the registers and costs hold buffers at every macro input. They
# are taken off before the tree and hung on the register tree's nearest leaf
# after it. The slices' clock pins are taken off too: balanced as sinks with
# the latest insertion delay of their views, they drew the whole register
# tree out to 930 ps at the slow corner, and every path without a common
# clock path then paid the derates on it. They get a branch of their own.
set block [ord::get_db_block]
set detached {}
set slice_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set is_slice [expr {[info exists slice_master] && [$master getName] eq $slice_master}]
    foreach pin $cts_macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$is_slice} {
            lappend slice_pins [list $iterm [[$iterm getNet] getName]]
        } else {
            lappend detached [list $iterm [[$iterm getNet] getName]]
        }
        $iterm disconnect
    }
}
puts "CTS [llength $detached] SRAM clock pins and [llength $slice_pins] slice clock pins off the tree"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
set tree_options {}
if {[info exists cts_max_slew]} {
    lappend tree_options -max_slew $cts_max_slew
}
if {[info exists cts_options]} {
    lappend tree_options {*}$cts_options
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_buffer [lindex $cts_buffers 0] -max_skew $cts_max_skew {*}$tree_options

# -----------------------------------------------------------------------------
# SRAM clock pins on the nearest leaf
# -----------------------------------------------------------------------------
# Leaves are nets driven by a tree buffer that reach register clock pins
# directly. The walk stops at clock gates, so an SRAM stays on the branch
# that it was on.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF|ASYNC)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

foreach entry $detached {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $root
    set best_distance -1
    foreach net [leaf_nets $root] {
        set location [driver_location $net]
        if {$location eq ""} {
            continue
        }
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best

    # A buffer takes the SRAM's wire and pin load off the leaf, whose
    # registers would else see up to 95 ps of clock slew at the typical
    # corner, over the specification's 60 ps. It stands halfway between the
    # leaf's driver and the SRAM's pin: beside the driver, two or three
    # strong clock buffers stood together, and the slice's static drop on
    # VSS peaked there (1.097% against 1.0%, run r13).
    set location [driver_location $best]
    if {$location ne ""} {
        set dbu [$block getDbUnitsPerMicron]
        lassign $location x y
        set x [expr {($x + $pin_x) / 2}]
        set y [expr {($y + $pin_y) / 2}]
        insert_buffer -buffer_cell [lindex $cts_buffers 0] \
            -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_clock -net_name sram_clock
    }
}
puts "CTS SRAM clock pins hung on the register tree, each behind a buffer of its own"

if {[llength $slice_pins] > 0} {
    source $flow_dir/slice_branch.tcl
}

# -----------------------------------------------------------------------------
# Repair behind the tree
# -----------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival, which only the built
# tree gives, so the constraints are read again first.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[llength $slice_pins] > 0} {
    source $flow_dir/slice_clocks.tcl
}

# Setup and hold are repaired in one call, so that hold cells are placed
# where they cost no setup.
repair_timing -setup_margin $stage_margin(cts) -hold_margin $hold_margin
detailed_placement
check_placement

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def

# -----------------------------------------------------------------------------
# Skew and insertion delay
# -----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "CTS clock tree at $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
}

# A slice's clock pin must lead the top's registers by the slice's own
# insertion delay, which its timing view gives the tree as a sink delay.
if {[info exists slice_master]} {
    foreach corner {slow fast} {
        puts [format "CTS mean register arrival at %s: %.1f" $corner [mean_clock_arrival clk $corner]]
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $slice_master" *] -filter "name == clk"] {
            report_arrival -scene $corner -digits 1 $pin
        }
    }
}

set stage cts
source $flow_dir/report.tcl
