# =============================================================================
# make_tech.tcl  --  technology set-up from the installed ASAP7 kit
# =============================================================================
# Usage: tclsh flow/tech/make_tech.tcl OUT_DIR
# Run from the project root. Writes OUT_DIR/LEVEL.tcl for every
# signoff/LEVEL.limits.toml, and OUT_DIR/excluded.tsv.

set out_dir  [lindex $argv 0]
set platform [file join $env(FLOW_HOME) platforms asap7]
set lib_dir  [file join $platform lib NLDM]
set lef_dir  [file join $platform lef]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Values of one variable in the kit's config.mk, "=", "?=" and "+=" alike
proc kit_setting {text name} {
    set words {}
    set joined [regsub -all {\\\n} $text " "]
    foreach line [split $joined "\n"] {
        if {[regexp "^\\s*export\\s+${name}\\s*(\\+|\\?)?=\\s*(.*)\$" $line -> how value]} {
            if {$how ne "+"} { set words {} }
            lappend words {*}[regsub {#.*} $value ""]
        }
    }
    return $words
}

# -----------------------------------------------------------------------------
# Kit settings
# -----------------------------------------------------------------------------
set config [read_text [file join $platform config.mk]]

set kit_dont_use    [kit_setting $config DONT_USE_CELLS]
set kit_min_layer   [kit_setting $config MIN_ROUTING_LAYER]
set kit_clock_layer [kit_setting $config MIN_CLK_ROUTING_LAYER]
set kit_site        [kit_setting $config PLACE_SITE]

# Library file stems from the kit's templates, so a new kit release is
# followed without edits here.
set stems {}
foreach {match group date suffix} [regexp -all -inline \
        {asap7sc7p5t_([A-Z]+)_PLACEHOLDERVT_SS_nldm_(\d+)\.lib(\.gz)?} $config] {
    dict set stems $group [list $date $suffix]
}

set vt_order {RVT LVT SLVT}
set vt_tag   {RVT R LVT L SLVT SL}
set corners  {slow SS typical TT fast FF}

foreach {role corner} $corners {
    set libs($role) {}
    foreach vt $vt_order {
        dict for {group found} $stems {
            lassign $found date suffix
            lappend libs($role) [file join $lib_dir \
                "asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib${suffix}"]
        }
    }
}

set cell_lefs {}
foreach vt $vt_order {
    lappend cell_lefs {*}[glob [file join $lef_dir "asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_*.lef"]]
}
set tech_lef [glob [file join $lef_dir asap7_tech_1x_*.lef]]

# Drawn cells for the GDS, one file a threshold voltage
set cell_gds {}
foreach vt $vt_order {
    lappend cell_gds {*}[glob [file join $platform gds "asap7sc7p5t_28_[dict get $vt_tag $vt]_*.gds"]]
}
set layer_map [file join $platform KLayout asap7.lyt]

foreach path [list {*}$cell_lefs {*}$libs(slow)] {
    if {![file exists $path]} { error "kit file missing: $path" }
}

# -----------------------------------------------------------------------------
# Cells of the kit
# -----------------------------------------------------------------------------
set all_cells {}
foreach lef $cell_lefs {
    foreach {match name} [regexp -all -line -inline {^MACRO\s+(\S+)} [read_text $lef]] {
        lappend all_cells $name
    }
}

# Flip-flops of the RVT sequential library: edge, outputs, asynchronous pins
set sequential [lsearch -inline -glob $libs(slow) *SEQ_RVT*]
set flops {}
set cell ""
foreach line [split [read_text $sequential] "\n"] {
    if {[regexp {^\s*cell\s*\((\S+)\)} $line -> cell]} {
        dict set flops $cell {edge "" outputs {} async 0 scan 0 flop 0}
    } elseif {$cell eq ""} {
        continue
    } elseif {[regexp {^\s*ff\s*\(} $line]} {
        dict set flops $cell flop 1
    } elseif {[regexp {clocked_on\s*:\s*"([^"]+)"} $line -> edge]} {
        dict set flops $cell edge $edge
    } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
        dict set flops $cell async 1
    } elseif {[regexp {^\s*pin\s*\((\w+)\)} $line -> pin]} {
        set current_pin $pin
        if {$pin eq "SE"} { dict set flops $cell scan 1 }
    } elseif {[regexp {direction\s*:\s*output} $line]} {
        dict with flops $cell { lappend outputs $current_pin }
    }
}

proc base_name {cell} { regsub {_ASAP7_75t_\w+$} $cell "" }
proc drive_of {cell} { regexp {x(\d+)} [base_name $cell] -> drive; return $drive }

# -----------------------------------------------------------------------------
# Exclusions
# -----------------------------------------------------------------------------
# Each entry: pattern, stage (all, synthesis, clock) and the written reason.
set exclusions {}

foreach pattern $kit_dont_use {
    if {[string match SDF* $pattern]} {
        lappend exclusions $pattern synthesis \
            "scan flops are swapped in after the floorplan, so synthesis maps plain flops"
    } elseif {[string match ICG* $pattern]} {
        lappend exclusions $pattern synthesis \
            "clock gates enter only through the clock gate wrapper"
    } else {
        lappend exclusions $pattern all \
            "fractional-drive cell that the kit's own flow bars for pin access and drive"
    }
}

dict for {name flop} $flops {
    if {![dict get $flop flop] || [dict get $flop scan]} continue
    if {[dict get $flop async]} continue
    set twin 0
    dict for {other scan_flop} $flops {
        if {[dict get $scan_flop scan] && [dict get $scan_flop edge] eq [dict get $flop edge]
                && [dict get $scan_flop outputs] eq [dict get $flop outputs]} {
            set twin 1
        }
    }
    if {!$twin} {
        lappend exclusions "[base_name $name]_ASAP7_75t_*" all \
            "no scan flop of the same edge and output polarity, so it could not join a chain"
    }
}

foreach cell $all_cells {
    set base [base_name $cell]
    if {[regexp {^(BUF|INV)x\d+} $base] && [drive_of $cell] < 4} {
        lappend exclusions "${base}_ASAP7_75t_*" clock \
            "drive too weak for the clock tree's slew limit"
    }
    if {[regexp {^CKINVDC} $base]} {
        lappend exclusions "${base}_ASAP7_75t_*" clock \
            "inverting clock cell, so the tree would mix polarities for no gain over the buffers"
    }
}

# Expand the patterns over the kit's logic cells. Fillers, decaps and taps
# carry no function and are placed by name, so no list holds them.
set excluded {}
foreach {pattern stage reason} $exclusions {
    foreach cell $all_cells {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
        if {[string match $pattern $cell] && ![dict exists $excluded $cell $stage]} {
            dict set excluded $cell $stage $reason
        }
    }
}

proc cells_for {excluded stage} {
    set found {}
    dict for {cell stages} $excluded {
        if {[dict exists $stages $stage]} { lappend found $cell }
    }
    return [lsort $found]
}

set dont_use           [cells_for $excluded all]
set dont_use_synthesis [lsort [concat $dont_use [cells_for $excluded synthesis]]]

# -----------------------------------------------------------------------------
# Clock cells
# -----------------------------------------------------------------------------
# The tree is built of primary-Vt buffers, so its delay tracks the flops.
set clock_buffers {}
set clock_gates   {}
foreach cell $all_cells {
    if {![string match *_ASAP7_75t_R $cell] || $cell in $dont_use} continue
    if {[dict exists $excluded $cell clock]} continue
    if {[regexp {^BUFx\d+} $cell]} { lappend clock_buffers $cell }
    if {[regexp {^ICGx\d+_} $cell]} { lappend clock_gates $cell }
}

# -----------------------------------------------------------------------------
# Level files
# -----------------------------------------------------------------------------
file mkdir $out_dir

proc toml_value {text key} {
    if {[regexp -line "^\\s*${key}\\s*=\\s*\"?(\[^\"\\s\]+)\"?" $text -> value]} { return $value }
    error "no $key in the limits file"
}

proc tcl_list {name values} {
    set text "set [format %-24s $name] \{\n"
    foreach value $values { append text "    $value\n" }
    append text "\}\n"
}

foreach limits [lsort [glob signoff/*.limits.toml]] {
    set level       [file rootname [file rootname [file tail $limits]]]
    set limits_text [read_text $limits]
    set top_layer   [toml_value $limits_text top_layer]
    set supply_top  [toml_value $limits_text top_supply_layer]

    set macros {}
    foreach {match name} [regexp -all -line -inline {^\s*macro_mw\.(\w+)\s*=} $limits_text] {
        lappend macros $name
    }
    set macro_lefs {}
    set macro_libs {}
    foreach macro $macros {
        lappend macro_lefs [file join $lef_dir $macro.lef]
        lappend macro_libs [file join $lib_dir $macro.lib]
    }

    set text "# $level technology set-up, generated by make_tech.tcl\n\n"
    append text [format "set %-24s %s\n" platform_dir $platform]
    append text [format "set %-24s %s\n" site_name $kit_site]
    append text [format "set %-24s %s\n" tech_lef $tech_lef]
    append text [tcl_list cell_lefs $cell_lefs]
    append text [tcl_list cell_gds $cell_gds]
    append text [format "set %-24s %s\n" layer_map $layer_map]
    foreach {role corner} $corners {
        append text [tcl_list ${role}_libs $libs($role)]
    }
    append text [tcl_list macros $macros]
    append text [tcl_list macro_lefs $macro_lefs]
    append text "# The kit gives these macros a typical view only.\n"
    append text [tcl_list macro_libs $macro_libs]
    append text "\n"
    append text [format "set %-24s %s\n" signal_layers $kit_min_layer-$top_layer]
    append text [format "set %-24s %s\n" clock_layers $kit_clock_layer-$top_layer]
    append text [format "set %-24s %s\n" supply_top_layer $supply_top]
    append text "\n"
    append text [tcl_list dont_use $dont_use]
    append text [tcl_list dont_use_synthesis $dont_use_synthesis]
    append text [tcl_list clock_buffers $clock_buffers]
    append text [tcl_list clock_gates $clock_gates]
    append text "\n"
    append text [format "set %-24s %s\n" tie_high TIEHIx1_ASAP7_75t_R]
    append text [format "set %-24s %s\n" tie_low TIELOx1_ASAP7_75t_R]
    append text [format "set %-24s %s\n" tap_cell TAPCELL_ASAP7_75t_R]
    append text "\n# Largest share of standard cells in SLVT\n"
    append text [format "set %-24s %s\n" slvt_cap 0.35]

    set channel [open [file join $out_dir $level.tcl] w]
    puts -nonewline $channel $text
    close $channel
}

set channel [open [file join $out_dir excluded.tsv] w]
puts $channel "cell\tstage\treason"
dict for {cell stages} [lsort -stride 2 $excluded] {
    dict for {stage reason} $stages {
        puts $channel "$cell\t$stage\t$reason"
    }
}
close $channel
