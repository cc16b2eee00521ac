# =============================================================================
# floorplan.tcl  --  outline, rows, macros, pins, taps, grid and scan flops
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
source $::env(TECH_TCL)
source $flow_dir/settings/$level.tcl

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

# The top reads the placed slice as a hardened block.
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
    read_liberty $::env(BLOCK_LIB)
}

read_verilog $::env(NETLIST)
link_design $level

foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_dont_use $dont_use

# -----------------------------------------------------------------------------
# Areas from the synthesized netlist
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Core edges fall on whole sites and rows. The top's die is held at exactly
# 2:1 and the core takes what is left inside the margins. A level whose
# outline is frozen keeps it, and the utilization follows the netlist.
set site_width 0.054
set row_height 0.270

if {[info exists die_outline]} {
    lassign $die_outline die_width die_height
    set margins [expr {2.0 * $core_margin}]
    set core_width  [expr {floor(($die_width - $margins) / $site_width + 1e-6) * $site_width}]
    set core_height [expr {floor(($die_height - $margins) / $row_height + 1e-6) * $row_height}]
    set core_llx [expr {round(($die_width - $core_width) / 2.0 * 1000) / 1000.0}]
} elseif {$die_ratio > 0} {
    set margins [expr {2.0 * $core_margin}]
    set b [expr {($die_ratio + 1.0) * $margins}]
    set c [expr {$margins * $margins - $core_target}]
    set die_height [expr {($b + sqrt($b * $b - 4.0 * $die_ratio * $c)) / (2.0 * $die_ratio)}]
    set die_height [expr {ceil($die_height / $row_height) * $row_height}]
    set die_width  [expr {$die_ratio * $die_height}]
    set core_width  [expr {floor(($die_width - $margins) / $site_width) * $site_width}]
    set core_height [expr {$die_height - $margins}]
    set core_llx [expr {round(($die_width - $core_width) / 2.0 * 1000) / 1000.0}]
} else {
    set core_width  [expr {sqrt($core_target / $aspect_ratio)}]
    set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
    set die_width   [expr {$core_width + 2.0 * $core_margin}]
    set die_height  [expr {$core_height + 2.0 * $core_margin}]
    set core_llx $core_margin
}
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "FLOORPLAN die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, start utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# -----------------------------------------------------------------------------
# Macros, pins, taps and grid
# -----------------------------------------------------------------------------
source $flow_dir/macros.tcl

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

source $flow_dir/pdn.tcl

# The pins follow the grid, so that none stands beside a strap.
source $flow_dir/pins.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
source $flow_dir/scan_swap.tcl

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_design_area
write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
