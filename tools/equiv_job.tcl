# =============================================================================
# equiv_job.tcl  --  reference, netlist copy and eqcheck job
# =============================================================================
# Run by tools/equiv.mk with tclsh. eqcheck refuses paths through symbolic
# links and inputs in its own folder, so everything is copied into in/ below
# the real job folder.

set top       $env(EQUIV_TOP)
set job_dir   [file normalize $env(EQUIV_DIR)]
set in_dir    [file join $job_dir in]
set with_scan $env(EQUIV_SCAN)
source $env(EQUIV_TECH)

file delete -force $in_dir
file mkdir $in_dir

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
# Every library goes in, so the clock gate and the macros are read as cells
# and compared at their pins. A hardened block stays a black box.
set libs [concat $slow_libs $macro_libs]
set ref_args [list --top $top --findings [file join $in_dir findings.txt] -o [file join $in_dir ref.v]]
foreach lib $libs {
    lappend ref_args --lib $lib
}
foreach block $env(EQUIV_BLOCKS) {
    lappend ref_args --blackbox $block
}
if {$with_scan} {
    lappend ref_args --remove-port scan_out
}
exec {*}$env(EQUIV_REF) {*}$ref_args {*}$env(EQUIV_RTL) > [file join $job_dir ref.log] 2>@1

set dont_care 0
set findings [open [file join $in_dir findings.txt]]
while {[gets $findings line] >= 0} {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        set dont_care 1
    }
}
close $findings

# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------
# Scan outputs are inserted by the layout, so they leave the copy's port
# list and stay as internal wires.
set source [open $env(EQUIV_NETLIST)]
set text [read $source]
close $source

if {$with_scan} {
    set header_start [string first "module $top " $text]
    set header_end   [string first ");" $text $header_start]
    set header [string range $text $header_start $header_end]
    regsub {,\s*scan_out\s*\)$} $header ")" header
    regsub {scan_out\s*,\s*} $header "" header
    set text "[string range $text 0 [expr {$header_start - 1}]]$header[string range $text [expr {$header_end + 1}] end]"
    if {![regsub {\n\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;} $text "\n wire \\1scan_out;" text]} {
        error "no scan_out output in $env(EQUIV_NETLIST)"
    }
}

set copy [open [file join $in_dir net.v] w]
puts -nonewline $copy $text
close $copy

# The stages of a level with a hardened block name it without defining it,
# and eqcheck reads no stage then. Each stage gets the block's ports.
file copy $env(EQUIV_HINTS) [file join $in_dir stages]
if {[llength $env(EQUIV_BLOCKS)] > 0} {
    set boxes [open [file join $in_dir ref.v.boxes]]
    set box_text [read $boxes]
    close $boxes
    foreach stage [glob -nocomplain [file join $in_dir stages *.v]] {
        set channel [open $stage a]
        puts $channel $box_text
        close $channel
    }
}

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
proc yaml_list {items} {
    set quoted {}
    foreach item $items {
        lappend quoted '$item'
    }
    return "\[[join $quoted {, }]\]"
}

set clocks $env(EQUIV_CLOCKS)
set resets {}
foreach reset $env(EQUIV_RESETS) {
    lappend resets "$reset: 0"
}

set job [open [file join $job_dir job.yaml] w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: [yaml_list $libs]"
puts $job "mode: replace"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
puts $job "reset: {[join $resets {, }]}"
puts $job "reset_cycles: $env(EQUIV_RESET_CYCLES)"
puts $job {hints: ['in/stages']}
if {$dont_care} {
    puts $job "golden_x: dont_care"
}

# The clocks are asynchronous to each other, so the pulse and crossing
# guards are off. Crossings are judged by the sign-off check instead.
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
if {$with_scan} {
    puts $job {constants: {scan_en: 0}}
}
puts $job "threads: $env(EQUIV_THREADS)"
puts $job "budget_wall_s: $env(EQUIV_BUDGET_S)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
