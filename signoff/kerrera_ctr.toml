# =============================================================================
# kerrera_ctr.toml  --  sign-off configuration of the top level
# =============================================================================

include = "signoff/kerrera_ctr.limits.toml"
design  = "designs/kerrera_ctr.json"

# The top's timing audits run one at a time and take about half an hour
# each at this size, so every tool's time-out is tripled.
patience = 3

[files]
synth = "build/kerrera_ctr/synth/kerrera_ctr.v"
def   = "build/kerrera_ctr/layout/final.def"
gds   = "build/kerrera_ctr/layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kerrera_ctr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kerrera_ctr.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The event, stream and ring budgets are the specification's. Scan ports
# take 40% of their clock, in both modes.
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The hardened slice, with the views that its own layout writes
[[macro]]
name  = "ctr_slice"
lef   = "build/ctr_slice/views/ctr_slice.lef"
gds   = "build/ctr_slice/layout/final.gds"
lib   = { slow = "build/ctr_slice/views/ctr_slice_slow.lib", typical = "build/ctr_slice/views/ctr_slice_typical.lib", fast = "build/ctr_slice/views/ctr_slice_fast.lib" }
model = ["rtl/ctr_slice.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# The slices are hardened blocks: what a top port reaches inside one is
# checked by that slice's own run, whose crossings check covers its reset
# synchronizers.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice*.rst_n"]
modes  = ["func"]
reason = "each slice's rst_n pin feeds that slice's own two-flop reset synchronizers, which the slice's sign-off run checks"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "the slices' scan chains pass straight from the top's scan inputs; in the functional mode scan_en holds every scan flop on its functional input, so no scan input is read"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each is asserted asynchronously and released by a two-flop reset synchronizer in its own domain and partition"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives both resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.request_line*", "u_ring_bridge.ack_line*", "u_ring_bridge.busy_line*"]
reason = "request and acknowledge of the ring bridge's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.release_n*"]
reason = "the core reset state, seen in the ring domain through a two-flop synchronizer so the ring node can answer ERROR"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.held_write*", "u_ring_bridge.held_addr*", "u_ring_bridge.held_wdata*"]
reason = "request data held on the ring side until the core has synchronized the request line"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.held_status*", "u_ring_bridge.held_rdata*"]
reason = "response data held on the core side until the ring side has synchronized the acknowledge"
