# =============================================================================
# pins.tcl  --  port placement by interface and edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Free tracks on the pin layer
# -----------------------------------------------------------------------------
# A pin's wire runs straight into the core on its track, so a track is left
# out at an edge wherever a vertical strap of the pin layer reaches that
# edge closer than the layer's spacing to wide metal. The straps are read
# from the built grid, core and memory straps alike, so the filter always
# follows the grid's own pitches.
set pin_strap_spacing 0.072
set strap_reach       2.0

set pin_layer_object [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $pin_layer_object]
set track_xs [$track_grid getGridX]
set track_origin [lindex $track_xs 0]
set track_pitch [expr {[lindex $track_xs 1] - $track_origin}]
set half_wire [expr {[$pin_layer_object getWidth] / 2.0 / $dbu}]

foreach side {north south} {
    set blocked($side) [dict create]
}
set straps 0
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} {
                continue
            }
            if {[$box getDY] <= [$box getDX]} {
                continue
            }
            incr straps
            set low  [expr {double([$box xMin]) / $dbu - $pin_strap_spacing - $half_wire}]
            set high [expr {double([$box xMax]) / $dbu + $pin_strap_spacing + $half_wire}]
            set first [expr {int(ceil(($low * $dbu - $track_origin) / $track_pitch - 1e-6))}]
            set last  [expr {int(floor(($high * $dbu - $track_origin) / $track_pitch + 1e-6))}]
            set reaches(north) [expr {double([$box yMax]) / $dbu >= $die_height - $strap_reach}]
            set reaches(south) [expr {double([$box yMin]) / $dbu <= $strap_reach}]
            foreach side {north south} {
                if {!$reaches($side)} {
                    continue
                }
                for {set index $first} {$index <= $last} {incr index} {
                    dict set blocked($side) $index 1
                }
            }
        }
    }
}
if {$straps == 0} {
    error "pins.tcl: no vertical strap on $pin_layer; the grid must be built before the pins"
}

foreach side {north south} {
    set pin_tracks($side) {}
    set index 0
    foreach x_dbu $track_xs {
        set x [expr {double($x_dbu) / $dbu}]
        if {$x >= $core_llx + 1.0 && $x <= $core_urx - 1.0 && ![dict exists $blocked($side) $index]} {
            lappend pin_tracks($side) $x
        }
        incr index
    }
    puts "PINS $side [llength $pin_tracks($side)] free tracks beside $straps straps"
}

proc nearest_track {side x} {
    global pin_tracks
    set best [lindex $pin_tracks($side) 0]
    foreach track $pin_tracks($side) {
        if {abs($track - $x) < abs($best - $x)} {
            set best $track
        }
    }
    return $best
}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                lappend matched $name
            }
        }
        set names [concat $names [lsort -dictionary $matched]]
    }
    return $names
}

proc edge_y {side} {
    global die_height
    return [expr {$side eq "north" ? $die_height : 0.0}]
}

# -----------------------------------------------------------------------------
# Interfaces spread over their share of an edge
# -----------------------------------------------------------------------------
foreach {side from to patterns} $pin_groups {
    set names [ports_matching $patterns]
    set span [list]
    foreach x $pin_tracks($side) {
        if {$x >= $from * $die_width && $x <= $to * $die_width} {
            lappend span $x
        }
    }
    if {[llength $span] < [llength $names]} {
        error "pins $patterns: [llength $names] ports on [llength $span] free tracks"
    }
    set step [expr {double([llength $span]) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [lindex $span [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $name -layer $pin_layer -location [list $x [edge_y $side]] -force_to_die_boundary
        incr index
    }
    puts "PINS $side [llength $names] ports for $patterns"
}

# -----------------------------------------------------------------------------
# Ports that follow a partition's pins
# -----------------------------------------------------------------------------
# Event ports stand straight under the slice pin that they feed.
if {[info exists pin_follow]} {
    lassign $pin_follow side pattern
    set slices [macros_of $slice_master .]
    set used {}
    set placed 0
    foreach name [ports_matching [list $pattern]] {
        if {![regexp {^ev([0-9]+)_(.*)$} $name -> index inner]} {
            continue
        }
        set iterm [[lindex $slices $index] findITerm $inner]
        set box [$iterm getBBox]
        set x [nearest_track $side [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        while {[lsearch -exact $used $x] >= 0} {
            set x [lindex $pin_tracks($side) [expr {[lsearch -exact $pin_tracks($side) $x] + 1}]]
        }
        lappend used $x
        place_pin -pin_name $name -layer $pin_layer -location [list $x [edge_y $side]] -force_to_die_boundary
        incr placed
    }
    puts "PINS $side $placed ports under their slice pins"
}
