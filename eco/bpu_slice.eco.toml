# ----------------------------------------------------------------------------
# bpu_slice.eco.toml
# ECO sign-off configuration of the slice
# ----------------------------------------------------------------------------
include = "signoff/bpu_slice.limits.toml"
design  = "build/eco/designs/bpu_slice.json"

# The file list is made from the level's own by make eco-sources and names
# the patched copy under build/eco. [files] and [frozen] need the ECO layout
# and its start database, so they are left out until it is written.

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/bpu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpu_slice.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ============================================================================
# Port budgets
# ============================================================================
# From the F2 and F4 paths of the specification (section 7.2)
[[timing.port]]
name     = "psum_*"
modes    = ["func"]
output_ns = [0.0, 0.80]

[[timing.port]]
name     = "*"
modes    = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.80]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the two chains stitched after synthesis"
