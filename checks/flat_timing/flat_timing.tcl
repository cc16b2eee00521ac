# =============================================================================
# flat_timing.tcl  --  timing across the hierarchy, one mode
# =============================================================================

set mode      $::env(MODE)
set top       $::env(TOP)
set corners   {slow typical fast}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Both levels' set-ups are read for their macros. The macros have a typical
# view only, which every corner takes.
set all_macros {}
set all_macro_libs {}
foreach tech $::env(TECH_TCLS) {
    source $tech
    lappend all_macros {*}$macros
    lappend all_macro_libs {*}$macro_libs
}
set all_macro_libs [lsort -unique $all_macro_libs]

define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
    foreach lib $all_macro_libs {
        read_liberty -corner $corner $lib
    }
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $top

# Each entry is a corner (or * for all), an instance path (or . for the
# top) and a SPEF file.
foreach {corner path spef} $::env(PARASITICS) {
    set options {}
    if {$corner ne "*"} {
        lappend options -corner $corner
    }
    if {$path ne "."} {
        lappend options -path $path
    }
    read_spef {*}$options $spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The top's constraints may name a slice as a cell of its timing view. Such
# lines have no meaning in the flat netlist, so errors are reported and the
# rest of each file is still read.
# Port budgets count from the registers' mean arrival once the trees are
# built, which the constraints' helper does only when told so.
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
    set ::clock_tree_built 1
}
set ::sta_continue_on_error 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set ::sta_continue_on_error 0

# Before the clock tree is built the clocks stay ideal.
set clock_kind ideal
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
    set clock_kind propagated
}

# The top's constraints derate its own typical-only macros. The slice's
# macros get the same derate here, since only its own constraints name them.
set typical_only {}
foreach macro [lsort -unique $all_macros] {
    lappend typical_only {*}[get_lib_cells -quiet */$macro]
}
if {[llength $typical_only] > 0} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------
puts "FLAT $top mode $mode, parasitics $::env(PARASITICS_KIND), clocks $clock_kind"
puts [format "FLAT %-6s %-8s %12s %14s %12s %14s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]

set failed 0
foreach corner $corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns  [worst_slack -min -corner $corner]
    set hold_tns  [total_negative_slack -min -corner $corner]
    puts [format "FLAT %-6s %-8s %12.1f %14.1f %12.1f %14.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0.0 || $hold_wns < 0.0} {
        set failed 1
    }
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}

if {$failed} {
    puts "FAIL flat-timing $top mode $mode: negative slack"
    exit 1
}
puts "PASS flat-timing $top mode $mode"
