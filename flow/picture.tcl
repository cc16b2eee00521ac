# =============================================================================
# picture.tcl  --  layout picture from a DEF
# =============================================================================

source $::env(TECH_TCL)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

# Supply straps hide the cells, so supply nets are left out of the picture.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
