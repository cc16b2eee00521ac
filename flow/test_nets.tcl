# =============================================================================
# test_nets.tcl  --  slew repair on nets held constant by case analysis
# =============================================================================

# The constraints hold the scan controls constant, so repair skips every net
# that they feed, the reset synchronizers' merged bypass select among them.
# Sign-off still limits the slew on those nets, so the case analysis is
# lifted for one repair and the constraints are read again after it.
unset_case_analysis [get_ports $test_ports]
repair_case_nets -slew_margin $test_slew_margin

foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
