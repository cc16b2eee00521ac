# =============================================================================
# gate_bad.sdc  --  constraints that the flow gate must refuse
# =============================================================================

# A clock far shorter than the one register stage, and a hold uncertainty
# that no path can cover
create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -hold 500.0 [get_clocks clk]

# A budget on a port that does not exist, and none on y
set_input_delay -clock clk 1.0 [get_ports a]
set_input_delay -clock clk 1.0 [get_ports b]
