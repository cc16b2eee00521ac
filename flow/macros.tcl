# =============================================================================
# macros.tcl  --  macro and partition placement by data flow
# =============================================================================

proc macros_of {master pattern} {
    set named {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
            lappend named [list [$inst getName] $inst]
        }
    }
    set found {}
    foreach pair [lsort -dictionary -index 0 $named] {
        lappend found [lindex $pair 1]
    }
    return $found
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# An M5 track that crosses a macro pin draws a via whose M4 end crowds the
# supply bar beside the pin and blocks the next pin, which left a mirrored
# column with over a thousand router violations. A macro or a back-to-back
# pair therefore moves in steps of one M3 pitch, which keep the M3 phase,
# until no M5 track crosses a pin column. Each edge is {x side}: the pins
# lie east of x for side east, west of it for side west. The kit's macro
# pins are 24 nm wide.
proc track_clear_shift {edges direction} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin count step
    set pitch [lindex [[$block findTrackGrid [$tech findLayer M3]] getGridPatternX 0] 2]
    set pin_width [expr {round(0.024 * $dbu)}]
    for {set shift 0} {$shift < $step * $pitch} {incr shift $pitch} {
        set clear 1
        foreach edge $edges {
            lassign $edge x side
            set phase [expr {(round($x * $dbu) + $direction * $shift - $origin) % $step}]
            if {($side eq "west" && $phase <= $pin_width) || ($side eq "east" && ($phase == 0 || $phase >= $step - $pin_width))} {
                set clear 0
            }
        }
        if {$clear} {
            return [expr {$direction * double($shift) / $dbu}]
        }
    }
    error "no shift clears the pins of $edges from the M5 tracks"
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Snap a height up, or a position down, to whole rows above the core's edge.
proc row_ceil {value} {
    return [expr {ceil($value / 0.27 - 1e-6) * 0.27}]
}
proc row_floor {y} {
    global core_lly
    return [expr {$core_lly + floor(($y - $core_lly) / 0.27 + 1e-6) * 0.27}]
}

# -----------------------------------------------------------------------------
# Groups by query
# -----------------------------------------------------------------------------
foreach {group master pattern count} $macro_groups {
    set macro_sets($group) [macros_of $master $pattern]
    if {[llength $macro_sets($group)] != $count} {
        error "macro group $group: found [llength $macro_sets($group)] instances of $master matching $pattern, expected $count"
    }
}

if {$level eq "ctr_slice"} {

    # -------------------------------------------------------------------------
    # Slice: regfile columns on the west and east edges
    # -------------------------------------------------------------------------
    # The west column faces east (mirrored about y) and the east column
    # faces west, so every regfile's pins open onto an inner channel.
    lassign [macro_size [lindex $macro_sets(flow) 0]] rf_width rf_height
    set west [concat $macro_sets(flow) [lindex $macro_sets(tenant) 0]]
    set east [concat $macro_sets(vf) [lindex $macro_sets(tenant) 1]]

    set west_x [expr {$core_llx + [track_clear_shift [list [list [expr {$core_llx + $rf_width}] west]] 1]}]
    set y $core_ury
    foreach inst $west {
        lassign [macro_size $inst] width height
        set y [row_floor [expr {$y - $height}]]
        put_macro $inst $west_x $y MY
    }
    set column_bottom $y

    set east_x [expr {$core_urx - $rf_width}]
    set east_x [expr {$east_x + [track_clear_shift [list [list $east_x east]] -1]}]
    set y $core_ury
    foreach inst $east {
        lassign [macro_size $inst] width height
        set y [row_floor [expr {$y - $height}]]
        put_macro $inst $east_x $y R0
    }
    set column_bottom [expr {min($column_bottom, $y)}]

    # -------------------------------------------------------------------------
    # Slice: wide tier as two back-to-back pairs under the north strip
    # -------------------------------------------------------------------------
    lassign [macro_size [lindex $macro_sets(wide) 0]] wide_width wide_height
    set free [expr {$core_width - 2 * $rf_width - 4 * $wide_width}]
    lassign $channel_shares west_share middle_share east_share
    set west_channel   [expr {floor($west_share * $free / 0.054) * 0.054}]
    set middle_channel [expr {floor($middle_share * $free / 0.054) * 0.054}]

    set wide_y [row_floor [expr {$core_ury - $north_strip - $wide_height}]]
    set x [expr {$core_llx + $rf_width + $west_channel}]
    foreach {left right} $macro_sets(wide) {
        set pair_x [expr {$x + [track_clear_shift [list [list $x east] [list [expr {$x + 2 * $wide_width}] west]] 1]}]
        put_macro $left  $pair_x $wide_y R0
        put_macro $right [expr {$pair_x + $wide_width}] $wide_y MY
        set x [expr {$x + 2 * $wide_width + $middle_channel}]
    }

    # -------------------------------------------------------------------------
    # Slice: last two tenant regfiles back to back under the wide tier
    # -------------------------------------------------------------------------
    lassign [macro_size [lindex $macro_sets(tenant) 2]] tenant_width tenant_height
    set centre [expr {$core_llx + $rf_width + $west_channel + 2 * $wide_width + $middle_channel / 2.0}]
    set centre [expr {$core_llx + round(($centre - $core_llx) / 0.054) * 0.054}]
    set tenant_y [row_floor [expr {$wide_y - $tenant_gap - $tenant_height}]]
    set centre [expr {$centre + [track_clear_shift [list [list [expr {$centre - $tenant_width}] east] [list [expr {$centre + $tenant_width}] west]] 1]}]
    put_macro [lindex $macro_sets(tenant) 2] [expr {$centre - $tenant_width}] $tenant_y R0
    put_macro [lindex $macro_sets(tenant) 3] $centre $tenant_y MY

    puts [format "MACROS columns from y %.2f, south band %.2f um, channels %.2f / %.2f / %.2f um" \
        $column_bottom [expr {$column_bottom - $core_lly}] $west_channel $middle_channel \
        [expr {$free - $west_channel - $middle_channel}]]

} else {

    # -------------------------------------------------------------------------
    # Top: slices in a row above the south strip
    # -------------------------------------------------------------------------
    set slices [macros_of $slice_master .]
    lassign [macro_size [lindex $slices 0]] slice_width slice_height
    set row_width [expr {[llength $slices] * $slice_width + ([llength $slices] - 1) * $slice_channel}]
    if {$row_width > $core_width} {
        error "slices need $row_width um in a core of $core_width um"
    }
    # Slice origins fall on the 48 nm grid of the vertical pin tracks, so a
    # channel is rounded down, never up, from its width.
    set pitch 0.048
    set x [expr {floor(($core_llx + ($core_width - $row_width) / 2.0) / $pitch) * $pitch}]
    set slice_y [expr {$core_lly + [row_ceil $south_strip]}]
    set slice_top [expr {$slice_y + $slice_height}]
    set previous_right ""
    foreach inst $slices {
        put_macro $inst $x $slice_y R0
        set placed_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
        set right [expr {$placed_x + $slice_width}]

        # The channels between slices carry wires alone.
        if {$previous_right ne ""} {
            create_blockage -region [list $previous_right $slice_y $placed_x $slice_top]
        }
        set previous_right $right
        set x [expr {floor(($right + $slice_channel) / $pitch) * $pitch}]
    }

    # -------------------------------------------------------------------------
    # Top: wide tiers back to back in the band above the slices
    # -------------------------------------------------------------------------
    set groups {}
    foreach {left right} $macro_sets(vf) {
        lappend groups [list $left $right]
    }
    lappend groups $macro_sets(tenant)
    lappend groups $macro_sets(pc)

    set groups_width [expr {([llength $groups] - 1) * $macro_gap}]
    set band_height 0.0
    foreach group $groups {
        foreach inst $group {
            lassign [macro_size $inst] width height
            set groups_width [expr {$groups_width + $width}]
            set band_height [expr {max($band_height, $height)}]
        }
    }
    if {$slice_top + $band_below + $band_height > $core_ury} {
        error "the band above the slices is too low for the wide tiers"
    }

    set x [expr {$core_llx + floor(($core_width - $groups_width) / 2.0 / 0.054) * 0.054}]
    set band_y [row_floor [expr {$slice_top + $band_below}]]
    foreach group $groups {
        set orient R0
        foreach inst $group {
            lassign [macro_size $inst] width height
            put_macro $inst $x $band_y $orient
            set x [expr {$x + $width}]
            set orient MY
        }
        set x [expr {$x + $macro_gap}]
    }

    puts [format "MACROS slices at y %.2f to %.2f, band %.2f um, tiers from y %.2f" \
        $slice_y $slice_top [expr {$core_ury - $slice_top}] $band_y]
}
