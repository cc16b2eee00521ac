# Top-level limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 35,000 cells of the top's own logic
cells = 70000

[limits]
# Share of the 3% static drop left to the top, from the bumps to the slices' pins
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_64x256 = 3.0

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.0207]

# Register ring clock, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Event links, both directions of the handshake
[[timing.port]]
name = ["ev*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Snapshot stream
[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Two events per cycle per slice, from the workload run
[[goal]]
figure = "bench_slice_events_per_cycle"
min = 2.0

# 2:1 outline
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
