# =============================================================================
# ctr_slice.toml  --  sign-off configuration of the slice partition
# =============================================================================

include = "signoff/ctr_slice.limits.toml"
design  = "designs/ctr_slice.json"

[files]
synth = "build/ctr_slice/synth/ctr_slice.v"
def   = "build/ctr_slice/layout/final.def"
gds   = "build/ctr_slice/layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ctr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctr_slice.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The slice's own budgets follow from the top's. The event links keep the
# top's 45%, to which the slice's constraints add the top's port buffer and
# wire. Links to the top's registers take half the period on each side.
[[timing.port]]
name       = ["ing_*", "egr_*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = ["up_*", "ctl_*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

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
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# The top's macros, needed only by the bench, which tests the slice where
# it stands in the top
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
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released by the slice's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizer, so the tester drives the reset directly"
