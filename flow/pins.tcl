# =============================================================================
# pins.tcl  --  port placement by interface and edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Free tracks on the pin layer
# -----------------------------------------------------------------------------
# Tracks under the vertical supply straps are left out, because a pin there
# could only be reached by a jog around the strap. The straps' pitch is the
# one that the power grid lays them at.
set pin_tracks {}
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign $strap_layout(vertical) strap_width strap_spacing strap_offset
foreach x_dbu [$track_grid getGridX] {
    set x [expr {double($x_dbu) / $dbu}]
    if {$x < $core_llx + 1.0 || $x > $core_urx - 1.0} {
        continue
    }
    set phase [expr {fmod($x - $core_llx - $strap_offset + $vertical_strap_pitch, $vertical_strap_pitch)}]
    set pair_end [expr {2 * $strap_width + $strap_spacing}]
    if {$phase < $pair_end + 0.15 || $phase > $vertical_strap_pitch - 0.15} {
        continue
    }
    lappend pin_tracks $x
}

proc nearest_track {x} {
    global pin_tracks
    set best [lindex $pin_tracks 0]
    foreach track $pin_tracks {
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
    foreach x $pin_tracks {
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
        set x [nearest_track [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        while {[lsearch -exact $used $x] >= 0} {
            set x [lindex $pin_tracks [expr {[lsearch -exact $pin_tracks $x] + 1}]]
        }
        lappend used $x
        place_pin -pin_name $name -layer $pin_layer -location [list $x [edge_y $side]] -force_to_die_boundary
        incr placed
    }
    puts "PINS $side $placed ports under their slice pins"
}
