# =============================================================================
# slice_branch.tcl  --  the slices' clock pins on a branch of their own
# =============================================================================

# The slices' own trees give their port registers about 335 ps of latency at
# the slow corner, so their clock pins must be reached well before the top's
# registers. A branch of its own starts beside the register tree's root, on
# the clock port's net, and is balanced over the four pins alone. The
# insertion delays of the views are left out there, since the four are
# alike; slice_clocks.tcl then sets the offset between the two trees.
set clock_port_net [[$block findBTerm clk] getNet]
set register_root ""
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set register_root [$iterm getInst]
    }
}
if {$register_root eq ""} {
    error "slice branch: the clock port drives no tree"
}

set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] slice_clock_root]
$branch_root setLocation {*}[$register_root getLocation]
$branch_root setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block slice_clock]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $clock_port_net
[$branch_root findITerm Y] connect $branch_net
foreach entry $slice_pins {
    [lindex $entry 0] connect $branch_net
}
detailed_placement

clock_tree_synthesis -clk_nets slice_clock -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_skew $slice_branch_skew {*}$tree_options -no_insertion_delay
puts "CTS slice clock pins on a branch of their own from [$register_root getName]'s input"

# The routed branch reaches the four pins up to 10 ps apart although the
# tree builder balanced them within a picosecond (run r25, build c), and the
# ECO trims each pin's arrival by the threshold flavour of the cell that
# drives it (flow/eco.tcl). Where the settings name a middle flavour, those
# drivers take it here, so that the trim can move a pin either way.
if {[info exists slice_leaf_flavour]} {
    set leaf_swaps 0
    foreach entry $slice_pins {
        set net [[lindex $entry 0] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$slice_leaf_flavour" other] && $other ne $master} {
                replace_cell [get_cells [$inst getName]] $other
                incr leaf_swaps
            }
        }
    }
    puts "CTS slice clock pins: $leaf_swaps branch drivers in the $slice_leaf_flavour flavour"
}
