# =============================================================================
# scan_swap.tcl  --  plain flops replaced by their scan twins
# =============================================================================

# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have QN alone,
# so nets keep their polarity. The twin has two more pins, so the flop is
# rebuilt under its own name rather than swapped in place. Flops with an
# asynchronous set or reset have no scan twin and stay out of the chains.
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

puts "SCAN swapped $swapped flops, [llength $kept] sequential cells without a scan twin"
foreach entry [lrange $kept 0 19] {
    puts "SCAN   kept $entry"
}
