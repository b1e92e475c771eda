# ----------------------------------------------------------------------------
# bpu.eco.toml
# ECO sign-off configuration of the top
# ----------------------------------------------------------------------------
include = ["signoff/bpu.limits.toml", "signoff/bpu.bumps.toml"]
design  = "build/eco/designs/bpu.json"
patience = 4

# The file list is made from the level's own by make eco-sources and names
# the patched copy under build/eco. The layout is make eco-top's, in the
# top's flow variant eco: the frozen top's routed database timed again on
# the ECO slice's views, with repair cells only where the flow's timing
# misses a limit, and merged with the ECO slice's GDS. The top's own logic
# is not changed by the ECO, so its synthesis is the frozen top's.
[files]
synth = "build/bpu/results/asap7/bpu/base/1_2_yosys.v"
odb   = "build/bpu/results/asap7/bpu/eco/6_final.odb"
gds   = "build/bpu/results/asap7/bpu/eco/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/bpu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpu.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The ECO slice's hand-off views (make eco-slice-views). Its LEF is the
# frozen slice's.
[[macro]]
name = "bpu_slice"
lef  = "build/bpu_slice/views_eco/bpu_slice.lef"
gds  = "build/bpu_slice/views_eco/bpu_slice.gds"
lib  = { slow = "build/bpu_slice/views_eco/bpu_slice_slow.lib", typical = "build/bpu_slice/views_eco/bpu_slice_typical.lib", fast = "build/bpu_slice/views_eco/bpu_slice_fast.lib" }

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, and the stitch drives the slices' scan inputs, which the RTL ties to 0 and which reach no slice state while scan_en is 0"

# ============================================================================
# Power
# ============================================================================
[power]
mode = "func"

# ============================================================================
# Coverage
# ============================================================================
[[coverage.exclude]]
module = "bpu_ahb_slave"
text   = ["default: begin"]
reason = "the state register is reset by hresetn and takes only the five state codes, so the arm for the three unused codes cannot be reached"

[[coverage.exclude]]
module = "bpu_register_file"
text   = ["default: register_value"]
reason = "the held address loads only from a transfer that decoded to one of the five register words, so words 5 to 7 never reach the case"

[[coverage.exclude]]
module = "bpu_reset_sync"
text   = ["test_mode ? ~rst_n"]
reason = "the port drives the reset directly only in test mode, which every functional run holds at 0 as the inserted scan ports require"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_ahb_slave.request", "u_registers.u_register_file.acknowledge", "u_registers.u_register_file.core_reset"]
reason = "the register handshake's request and acknowledge toggles and the core-reset flag each cross through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.u_sync.stage1"]
modes  = ["func"]
reason = "rst_n is asynchronous and reaches the clk domain only through its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_registers.u_ahb_slave.fabric_reset"]
modes  = ["func", "shift"]
reason = "the fabric reset reaches the clk domain only through its reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so rst_n drives the resets of the clk domain straight from the tester, which holds it inactive while the chains shift"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_ahb_slave.hold_data", "u_registers.u_ahb_slave.hold_write", "u_registers.u_ahb_slave.hold_address"]
reason = "captured on hclk before the request toggles and held until the acknowledge returns, so the clk side loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_register_file.read_data"]
reason = "loaded on clk before the acknowledge toggles and held until the next request, so hrdata loads it only after the synchronized acknowledge"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["fetch_addr[0]", "fetch_addr[1]", "fetch_addr[2]", "fetch_addr[3]", "fetch_addr[4]"]
reason = "a fetch block is 32-byte aligned, so the byte offset within it is not used"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and ignores IDLE and BUSY, which htrans[1] alone tells apart"

[[allow]]
what   = "unread_input"
names  = ["hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field reaches above bit 13, so the upper write-data bits are ignored"

# ============================================================================
# Frozen layout
# ============================================================================
# The ECO changes only the slices' inside. The top's ports, pins, outline,
# clock tree and the place of every start cell stay; its logic may differ
# only by repair cells, which the top takes only where its timing on the ECO
# slice's views misses a limit.
[frozen]
start  = "build/bpu/results/asap7/bpu/repair/6_final.odb"
keep   = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the aliasing fix changes the index logic inside each slice, and the slice keeps its outline and pins"

# Repair cells at the top where the ECO slice's timing asks for them
[[goal]]
figure = "cells_added"
max    = 50
