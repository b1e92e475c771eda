# ----------------------------------------------------------------------------
# bpu.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/bpu.limits.toml", "signoff/bpu.bumps.toml"]
design  = "designs/bpu.json"
patience = 4

[files]
synth = "build/bpu/results/asap7/bpu/base/1_2_yosys.v"
odb   = "build/bpu/results/asap7/bpu/repair/6_final.odb"
gds   = "build/bpu/results/asap7/bpu/repair/6_final.gds"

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

[[macro]]
name = "bpu_slice"
lef  = "build/bpu_slice/views/bpu_slice.lef"
gds  = "build/bpu_slice/views/bpu_slice.gds"
lib  = { slow = "build/bpu_slice/views/bpu_slice_slow.lib", typical = "build/bpu_slice/views/bpu_slice_typical.lib", fast = "build/bpu_slice/views/bpu_slice_fast.lib" }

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
scheme = "other"
from   = ["hresetn"]
reason = "hresetn is asserted asynchronously to hclk and released synchronously, as AHB-Lite defines HRESETn; its release is timed with the AHB input budget, so the hclk registers sample it directly. At the edge where it falls each may take its reset or its next value: the hold registers' clock gate has a register of its own, set only from IDLE, so no mix loads them while a request is raised, and every other mix lasts one cycle, until the next edge resets it. The reset-split bench forces every mix at every edge of a THRESHOLD write"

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
