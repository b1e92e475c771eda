# ----------------------------------------------------------------------------
# config.mk
# ORFS configuration of the slice partition
# ----------------------------------------------------------------------------
BPU_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW  := $(BPU_ROOT)/flow/bpu_slice
FLOW_SHARED := $(BPU_ROOT)/flow/scripts

export DESIGN_NAME     = bpu_slice
export DESIGN_NICKNAME = bpu_slice
export PLATFORM        = asap7

# ============================================================================
# Synthesis
# ============================================================================
export VERILOG_FILES = $(BPU_ROOT)/rtl/bpu_pkg.sv \
                       $(BPU_ROOT)/rtl/bpu_clock_gate.sv \
                       $(BPU_ROOT)/rtl/bpu_ram_128x64.sv \
                       $(BPU_ROOT)/rtl/bpu_ram_64x64.sv \
                       $(sort $(wildcard $(BPU_ROOT)/rtl/bpu_slice*.sv))
export SDC_FILE      = $(BPU_ROOT)/constraints/bpu_slice.sdc

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=
export CORNER                  = WC

# LVT first gives the flops, ties and clock buffers. SLVT must stay at or
# under 32% of the cells, which the SLVT cells barred in the Makefile keep.
export ASAP7_USE_VT = LVT RVT SLVT

# Register files, black boxes with a typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Corners
# ============================================================================
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, only for the typical view of the slice
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================
# Outline from 54% utilization of cells and macros over the core at 20
# positions, at about 4 wide by 5 high for the top, derived in the slice
# floorplan notes
export DIE_AREA  = 0 0 110.700 151.200
export CORE_AREA = 1.080 1.080 109.620 150.120

export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export IO_CONSTRAINTS      = $(SLICE_FLOW)/pins.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SHARED)/scan_swap.tcl

export SLICE_WEIGHT_MACRO = fakeregfile_128x64
export SLICE_STORE_MACRO  = fakeregfile_64x64
export SLICE_COLUMN_DEPTH = 4
export SLICE_COLUMN_ALIGN = south
export SLICE_STRIP_WIDTH  = 10.0
export SLICE_PIN_SOUTH    = 2.0
export SLICE_PIN_STEP     = 3
export SLICE_FENCE_WIDTH  = 3.5
export SLICE_COLUMN_REGISTERS = f4_column_sum

# The macros are placed by script. The macro placer then only checks them,
# and it rejects a halo that crosses the core edge, so the halo it sees is 0.
export MACRO_PLACE_HALO  = 0 0
export SLICE_MACRO_HALO  = 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Scan
# ============================================================================
export SCAN_SWAP        = DFFHQN SDFH
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN  = SE
export SCAN_IN_PIN      = SI
export SCAN_OUT_PIN     = QN
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAINS      = 0:clk 1:clk 2:clk
export SCAN_AVOID_LAST  = *stage1*

# The flow drops the platform's cell choices before placement
export SCAN_PORT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export TIE_LOW_CELL     = $(TIELO_CELL_AND_PORT)
export TIE_HIGH_CELL    = $(TIEHI_CELL_AND_PORT)

# ============================================================================
# Placement
# ============================================================================
export BPU_SCRIPTS           = $(FLOW_SHARED)

# Scan-enable tree and output drive, before repair_design
export PRE_RESIZE_TCL     = $(FLOW_SHARED)/resize_pre.tcl
export SCAN_TREE_LEAF     = BUFx4f_ASAP7_75t_R 16
export SCAN_TREE_BRANCH   = BUFx8_ASAP7_75t_R 8
export PORT_DRIVE_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
                            BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place_post.tcl

# The fences serve global placement only. With them still in place, the
# legalizer's fence mode moved the fenced cells 116,650 um in y and added
# 46% to the wire length of run V3, where the global placer had left them
# inside their fences at about 55% density. Released before legalization,
# the same placement gained 3% (slice reshape record, section 7).
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SHARED)/fence_release.tcl

# With the column fences the timing-driven placer diverged (GPL-0305), and
# the cells outside the fences stop near 17% overflow, short of the stock
# 10%. Legalization then moves a few cells about 50 um, past its stock limit.
export GPL_TIMING_DRIVEN     = 0
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 50}

# A few of each gate beside every column's row logic, for the aliasing ECO
export SPARE_CELLS         = XOR2x1_ASAP7_75t_$(PRIMARY_VT_TAG) \
                             XNOR2x1_ASAP7_75t_$(PRIMARY_VT_TAG) \
                             NAND2x1_ASAP7_75t_$(PRIMARY_VT_TAG) \
                             NOR2x1_ASAP7_75t_$(PRIMARY_VT_TAG) \
                             INVx1_ASAP7_75t_$(PRIMARY_VT_TAG) \
                             BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SPARE_COUNT         = 4
export SPARE_ANCHOR_MASTER = $(SLICE_WEIGHT_MACRO)
export SPARE_ANCHOR_PINS   = raddr_in*

# ============================================================================
# Clock tree
# ============================================================================
# The register files' clock pins are taken off before the tree and hung on
# the register tree's nearest ungated leaf after it, so that they are clocked
# with the registers around them and not on a macro tree of their own.
# Port budgets take their reference pin from the built tree, so the flow's
# repair after the tree is skipped and done by the hook once the SDC has been
# read again. Clock wires are estimated on M5.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SHARED)/slice_cts_pre.tcl

# Each register file gets a clock buffer beside its pins, all under one root,
# so that the tree builder balances them as one branch. Branches hold at most
# six sinks while the tree is built. After it, each branch's mean latency at
# SS is trimmed to the registers' mean, the register files 15 ps ahead of it
# for their 50 ps write-pin hold.
export MACRO_CLOCK_BUFFER        = BUFx24_ASAP7_75t_$(PRIMARY_VT_TAG)
export MACRO_CLOCK_BUFFER_OFFSET = 3.0
export TREE_BRANCH_FANOUT        = 6
export TREE_BALANCE_CORNER       = slow
export TREE_BALANCE_TOLERANCE_PS = 4
export TREE_BALANCE_WINDOW_PS    = 12
export TREE_MACRO_OFFSET_PS      = -15
export TREE_SLEW_PS              = 60
export TREE_BALANCE_BUFFERS      = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx8_ASAP7_75t_$(PRIMARY_VT_TAG) \
                                   BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG) BUFx16f_ASAP7_75t_$(PRIMARY_VT_TAG) \
                                   BUFx24_ASAP7_75t_$(PRIMARY_VT_TAG)
export MACRO_CLOCK_MASTERS    = fakeregfile_*
export MACRO_CLOCK_PINS       = rclk wclk
export POST_CTS_TCL           = $(FLOW_SHARED)/cts_post.tcl
export BPU_SDC_FILE           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
# Repair after global routing to a margin over the detailed route's longer
# wires (flow/scripts/grt_margins.tcl): V4b met setup at global routing and
# missed it by 39.3 ps after extraction, with 28 slew misses
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SHARED)/grt_margins.tcl
export GRT_SETUP_MARGIN     = 40
export GRT_SLEW_MARGIN      = 20
export LAYER_PARASITICS_FILE  = $(FLOW_SHARED)/set_rc.tcl

# ============================================================================
# Routing
# ============================================================================
# Kept apart, so that a routing setting restarts the flow at global routing
include $(SLICE_FLOW)/route.mk
