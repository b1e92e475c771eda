# ----------------------------------------------------------------------------
# bpu_slice.toml
# Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------
include = "signoff/bpu_slice.limits.toml"
design  = "designs/bpu_slice.json"

[files]
synth = "build/bpu_slice/results/asap7/bpu_slice/base/1_2_yosys.v"
odb   = "build/bpu_slice/results/asap7/bpu_slice/repair/6_final.odb"
gds   = "build/bpu_slice/results/asap7/bpu_slice/repair/6_final.gds"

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

# Loads of the specification (section 7.2), from the top's extracted wires
[[timing.port]]
name    = "psum_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 24

[[timing.port]]
name    = "scan_out*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 20

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the three chains stitched after synthesis"
