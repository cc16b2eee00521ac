# =============================================================================
# views.tcl  --  abstract and timing views of a routed level
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LEVEL)
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
source $::env(TECH_TCL)

foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}
read_db $::env(DB)

# Without the port drivers, because the clock port's driver would otherwise
# be counted into every arc of the view. The built tree's latency goes into
# every arc.
set ::without_drivers  1
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Synthesis merges the reset synchronizers' scan bypass into gates whose
# other inputs case analysis cannot fix, and the view writer keeps no false
# path, so the view would carry rst_n into the reset tree and the port mask
# as a setup check and as arcs to the ready and valid outputs. scan_mode
# holds these paths off in operation, so every pin that the reset's buffer
# tree feeds, other than the synchronizers' clears, is cut for the view.
set cut_pins {}
set queue [list [[[ord::get_db_block] findBTerm rst_n] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        } elseif {$pin ne "RESETN"} {
            lappend cut_pins "[$inst getName]/$pin"
        }
    }
}
puts "VIEWS reset paths cut at [llength $cut_pins] pins"
if {[llength $cut_pins] > 0} {
    set_disable_timing [get_pins $cut_pins]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A routed level is extracted. An earlier stage is estimated, which lets the
# top start before the slice is routed.
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
puts "VIEWS $corner clock latency"
report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Port register latency
# -----------------------------------------------------------------------------
# The top's tree offsets each slice clock pin by this figure, so the slice's
# port registers land on the top's mean arrival. The top's figure is written
# the same way for the integration's tree. Like the mean, each
# register counts midway between its early and late arrival.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|scan_)} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
        [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne ""} {
        lappend port_cells $cell
    }
}

set arrivals {}
foreach pin [get_pins -of_objects $port_cells -filter is_register_clock] {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set port_latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "VIEWS %s port registers %d, mean latency %.1f ps" $corner [llength $arrivals] $port_latency]

set channel [open $out_dir/${level}_$corner.latency w]
puts $channel [format %.2f $port_latency]
close $channel
