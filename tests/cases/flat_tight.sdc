# Flat timing case with a clock far tighter than its paths
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 20.7 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]
set_input_delay  50.0 -clock clk [get_ports in]
set_output_delay 0.0 -clock clk [get_ports out]
