# =============================================================================
# extract.tcl  --  parasitics of a routed DEF, as the ECO's last passes read them
# =============================================================================
# Usage: the command in EXTRACT_RUN runs this script, with TECH_TCL,
# EXTRACT_DEF, EXTRACT_SPEF and, at the top, BLOCK_LEF in the environment.
# It is OpenROAD's extractor with the kit's rules, reading the layout from
# the DEF, with each cut layer's resistance as the kit's RC settings give it.

source $::env(TECH_TCL)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives no cut resistance, and the extractor counts a
# cut that has none as a short. The kit's RC settings hold each cut layer's
# resistance in kilohms, which the database takes in ohms.
set tech [ord::get_db_tech]
set settings [open [file join $platform_dir setRC.tcl]]
set cuts 0
foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL"} {
            error "the kit's RC settings name a cut layer $layer that the technology lacks"
        }
        $cut setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    error "the kit's RC settings give no cut resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT $cuts cut layers, [llength [[ord::get_db_block] getNets]] nets"
