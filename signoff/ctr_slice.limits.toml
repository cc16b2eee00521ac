# Slice partition limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 70,000 cells
cells = 140000

[limits]
# Share of the 3% static drop left to the slice
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram_256x128 = 4.0

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.0207]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
