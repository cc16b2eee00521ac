# =============================================================================
# synth.tcl  --  synthesis of one level
# =============================================================================
# Run by flow/synth.mk as "gatesyn tools/synth.tcl", with its inputs in the
# environment: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_TECH, SYNTH_OUT,
# SYNTH_BLOCKS (hardened blocks kept as instances), SYNTH_BLOCK_LIBS (their
# slow views, where built) and THREADS.

set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set blocks     $env(SYNTH_BLOCKS)
set block_libs $env(SYNTH_BLOCK_LIBS)

source $env(SYNTH_TECH)
file mkdir $out_dir
set_thread_count $env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first, so it sets the units and gives the flops. The macros'
# views are in ns and pF, so they are read last.
read_liberty {*}$slow_libs
foreach lib $block_libs {
    read_liberty $lib
}
read_liberty {*}$macro_libs
set_dont_use $dont_use_synthesis

read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
flow_source [file join $platform_dir setRC.tcl]

set_tie_cells -high [list $tie_high H] -low [list $tie_low L]

# The price of leaky twins steers the SLVT share. Higher prices cost the
# slice more period than they save in leakage, so the default is named here
# as the lever, and the share is checked against the cap at the end.
set_layout_estimate -figures {leak_price 0.04}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach block $blocks {
    read_rtl -blackbox $block
}
read_rtl -top $top {*}$env(SYNTH_RTL)

# Registers keep their names and polarity, so the RTL check and the
# equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchronizers' bypass gates stand as instantiated: merged into
# the reset tree, they would give the reset ports paths to every flop that
# scan_mode's case analysis cannot cut.
set bypass_gates [get_cells -hierarchical *u_bypass]
if {[llength $bypass_gates] == 0} {
    puts stderr "no reset bypass gate found"
    exit 1
}
set_dont_touch $bypass_gates

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival. A latency of
# zero stops synthesis from moving ports by its own estimate of the tree.
set_clock_latency 0.0 [all_clocks]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -effort high -stages [file join $out_dir stages]

write_netlist [file join $out_dir $top.v]

report_results                  > [file join $out_dir results.txt]
report_estimate -path_count 4   > [file join $out_dir estimate.txt]
report_checks -path_count 20    > [file join $out_dir paths.txt]
report_cell_usage -flat         > [file join $out_dir cell_usage.txt]
report_check_types              > [file join $out_dir design_rules.txt]
report_self_check               > [file join $out_dir self_check.txt]

# -----------------------------------------------------------------------------
# Cell counts and threshold mix
# -----------------------------------------------------------------------------
set all_cells  0
set buffers    0
set ties       0
set macros     0
set registers  [llength [all_registers -cells]]
array set by_vt {R 0 L 0 SL 0}

foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $master in $blocks} {
        incr macros
        continue
    }
    incr all_cells
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match TIE* $master]} { incr ties }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { incr by_vt($vt) }
}

set standard [expr {max(1, $by_vt(R) + $by_vt(L) + $by_vt(SL))}]
set slvt_share [expr {double($by_vt(SL)) / $standard}]

set channel [open [file join $out_dir counts.txt] w]
puts $channel [format "%-16s %s"    level        $top]
puts $channel [format "%-16s %d"    all_cells    $all_cells]
puts $channel [format "%-16s %d"    logic_cells  [expr {$all_cells - $buffers - $ties}]]
puts $channel [format "%-16s %d"    buffers      $buffers]
puts $channel [format "%-16s %d"    registers    $registers]
puts $channel [format "%-16s %d"    macros       $macros]
puts $channel [format "%-16s %.3f"  rvt_share    [expr {double($by_vt(R)) / $standard}]]
puts $channel [format "%-16s %.3f"  lvt_share    [expr {double($by_vt(L)) / $standard}]]
puts $channel [format "%-16s %.3f"  slvt_share   $slvt_share]
puts $channel [format "%-16s %.1f"  wns_ps       [expr {min(0.0, [worst_slack -max])}]]
puts $channel [format "%-16s %.1f"  tns_ps       [total_negative_slack -max]]
close $channel

if {$slvt_share > $slvt_cap} {
    puts stderr "SLVT share [format %.3f $slvt_share] is over the cap of $slvt_cap"
    exit 1
}
