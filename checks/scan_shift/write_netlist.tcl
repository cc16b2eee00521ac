# =============================================================================
# write_netlist.tcl  --  Verilog netlist of a placed or routed level
# =============================================================================

read_db $::env(DB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match *WELLTAP [$master getType]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
    }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
