# ----------------------------------------------------------------------------
# bpu_slice.eco.toml
# ECO sign-off configuration of the slice
# ----------------------------------------------------------------------------
include = "signoff/bpu_slice.limits.toml"
design  = "build/eco/designs/bpu_slice.json"

# The file list is made from the level's own by make eco-sources and names
# the patched copy under build/eco. The layout is make eco-slice's, in the
# slice's flow variant eco, and the ECO synthesis is proved against it.
[files]
synth = "build/bpu_slice/results/asap7/bpu_slice/eco/1_2_yosys.v"
odb   = "build/bpu_slice/results/asap7/bpu_slice/eco/6_final.odb"
gds   = "build/bpu_slice/results/asap7/bpu_slice/eco/6_final.gds"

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

# ============================================================================
# Frozen layout
# ============================================================================
# The ECO starts from the signed-off slice and folds the taken bit into row
# bit 6, which every weight macro reads and every index store writes. Those
# 23 macros' input logic differs and is excepted from the logic check. Ports,
# pins, outline, clock tree and the place of every start cell stay. The
# netlist and the base layers are not kept, because the fold rewires spares
# and the stage adds hold buffers, for which fill gives way.
[frozen]
start  = "build/bpu_slice/results/asap7/bpu_slice/repair/6_final.odb"
keep   = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["g_position[*].u_position.u_weights.u_macro", "g_store[*].u_store.u_macro"]
reason = "the aliasing fix folds each stack entry's taken bit into bit 6 of its row, which every weight macro reads and every index store writes"

# Spares serve the fold. New cells are the hold buffers and slew repeaters
# that its routing calls for (seven on V4b, four on V4c), antenna diodes,
# and fold gates and taken-bit repeaters where no spare can serve in time.
[[goal]]
figure = "cells_added"
max    = 20
