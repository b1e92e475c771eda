# ----------------------------------------------------------------------------
# config.mk
# ORFS settings of the top level bpu
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = bpu
export DESIGN_NICKNAME = bpu

BPU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BPU_ROOT := $(abspath $(BPU_FLOW)/../..)

# Slice views from the slice run, as sign-off reads them
export SLICE_VIEWS ?= $(BPU_ROOT)/build/bpu_slice/views

REGFILE_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
               $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
REGFILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
               $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(REGFILE_LEFS) $(SLICE_VIEWS)/bpu_slice.lef
export ADDITIONAL_LIBS = $(REGFILE_LIBS) $(SLICE_VIEWS)/bpu_slice_slow.lib

# ----------------------------------------------------------------------------
# Constraints and corners
# ----------------------------------------------------------------------------
export SDC_FILE              = $(BPU_ROOT)/constraints/bpu.func.sdc
export FLOW_TEST_PINS_FREE   = 1
export LAYER_PARASITICS_FILE = $(BPU_FLOW)/parasitics.tcl

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(SLICE_VIEWS)/bpu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(SLICE_VIEWS)/bpu_slice_fast.lib
# Typical corner, for the hand-off views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGFILE_LIBS) $(SLICE_VIEWS)/bpu_slice_typical.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The slice is linked from its Liberty view, so its RTL is left out. Given
# to slang as well, it fails: the black box takes the index-store genvar for
# a parameter.
export VERILOG_FILES      = $(filter-out $(BPU_ROOT)/rtl/bpu_slice%, \
                              $(sort $(wildcard $(BPU_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# The stock full-adder map gives ripple carries that miss 800 MHz in the F5
# add. Without it the adders take the parallel-prefix map, ABC then maps the
# whole netlist, and the faster Vt flavours are free for it to use.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ASAP7_USE_VT       = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two slice columns of 110.7 um around the 48 um spine need 269.4 um, and
# place_macro keeps the slices inside the core, which starts one site in. The
# width is rounded up to 270 um. Two rows of 151.2 um with the 12 um channel
# and the 22 um north band need 336.4 um, rounded up to 338 um, which gives
# an aspect of 0.80.
export DIE_AREA            = 0 0 270 338
export CORE_AREA           = 0.054 0.270 269.946 337.690
export MAX_ROUTING_LAYER   = M7

export POST_FLOORPLAN_TCL  = $(BPU_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BPU_FLOW)/macro_place.tcl
export PDN_TCL             = $(BPU_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 11 begin with a segment of spine flops and go on through a
# slice chain, which the stitch counts as SCAN_BLOCK_FLOPS long. The spine's
# flops are swapped after the floorplan and stitched after global placement.
export BPU_SCRIPTS      = $(BPU_ROOT)/flow/scripts
export SCAN_SWAP        = DFFHQN SDFH
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_PIN  = SE
export SCAN_IN_PIN      = SI
export SCAN_OUT_PIN     = QN
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAINS      = 0:clk 1:clk 2:clk 3:clk 4:clk 5:clk 6:clk 7:clk 8:clk 9:clk 10:clk 11:clk 12:clk 13:clk 14:clk 15:hclk
export SCAN_BLOCK_FLOPS = 580
# A scan-input wire longer than this gets a repeater halfway after the
# reorder (flow/bpu/scan_head.tcl)
export SCAN_HEAD_SPAN   = 60
export SCAN_HEAD_BUFFER = BUFx4f_ASAP7_75t_R
# Hold at each chain head in the tree stage's estimate, reached with delay
# cells at the head register after the stage's hold repair
# (flow/bpu/scan_head_hold.tcl): the flow's 10 ps, the 15 ps that T16's
# head of chain 11 lost from global routing to extraction, and 5 ps
export SCAN_HEAD_HOLD_MARGIN = 25
export SCAN_HEAD_DELAY       = BUFx2_ASAP7_75t_R
export SCAN_HEAD_DELAY_MAX   = 4
export SCAN_AVOID_LAST  = *stage1*

# The platform's cell choices are erased after synthesis, so the stitch gets
# its own copies
export SCAN_PORT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export TIE_LOW_CELL     = $(TIELO_CELL_AND_PORT)
export TIE_HIGH_CELL    = $(TIEHI_CELL_AND_PORT)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60

# Scan-enable tree and output drive, before repair_design
export PRE_RESIZE_TCL     = $(BPU_SCRIPTS)/resize_pre.tcl
export SCAN_TREE_LEAF     = BUFx4f_ASAP7_75t_R 16
export SCAN_TREE_BRANCH   = BUFx8_ASAP7_75t_R 8
export PORT_DRIVE_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
                            BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(BPU_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BPU_FLOW)/detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The port budgets take their reference pin from the built tree, so the
# stock repair after the tree is skipped and the hook runs it once the SDC
# has been read again. SDC_FILE is cleared before this stage.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BPU_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(BPU_FLOW)/cts.tcl
# Clock slew at SS above which the tree stage moves a register to a nearer
# leaf, and the buffer for registers that no nearer leaf can take (as the
# repair stage's, set in the Makefile)
export REPAIR_CLOCK_SLEW      ?= 57
export REPAIR_CLOCK_BUFFER    ?= BUFx12f_ASAP7_75t_L
export BPU_FLOW
export MACRO_CLOCK_MASTERS    = fakeregfile_*
export MACRO_CLOCK_PINS       = rclk wclk
export SLICE_MASTER           = bpu_slice
export SLICE_CLOCK_PIN        = clk
export SLICE_TRUNK_PORT       = clk
export SLICE_TRUNK_BUFFER     = BUFx12f_ASAP7_75t_L
export SLICE_TRUNK_DELAY      = BUFx4_ASAP7_75t_L
export SLICE_TRUNK_STEP_PS    = 35
export SLICE_TRUNK_TOLERANCE_PS = 20
# Repeater spacing on the slice trunk: at most 60 um between buffers kept
# each stage near 40 ps of slew at TT in the estimates of T13's tree
export SLICE_TRUNK_REACH_UM   = 60
export MACRO_CLOCK_BUFFER     = BUFx12f_ASAP7_75t_L
export SLICE_TRUNK_CORNER     = slow
export SLICE_TRUNK_LATENCY    = $(SLICE_VIEWS)/bpu_slice_slow.latency
export BPU_SDC_FILE           = $(SDC_FILE)
# Hold margin of the tree stage's and the global route's repair. Sign-off
# reads hold at FF up to 1.3 ps below the flow on registers behind clock
# gates (make top-hold-compare on R101-T), and R101-T, repaired to 10 ps
# here, kept +4.8 ps at sign-off against the 5 ps that the top keeps. Each
# buffer that the repair after routing adds costs a detailed route of the
# whole top, so the margin is raised here, where the buffers are routed
# with the rest.
export HOLD_SLACK_MARGIN      = 12
# Repair after global routing to the slice's margins over the detailed
# route's longer wires (flow/scripts/grt_margins.tcl). T14 repaired there to
# no margin and left 4 scan inputs at 0.363 ns against 0.32 ns after routing.
# The tree stage repairs slew to the same margin after the scan reorder.
export PRE_GLOBAL_ROUTE_TCL   = $(BPU_SCRIPTS)/grt_margins.tcl
export GRT_SETUP_MARGIN       = 40
export GRT_SLEW_MARGIN        = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router runs to its stock limit. On the first full run it was stopped
# after its first pass (7,636 markers, most of them in the dense cells at the
# centre of the spine, where the slice pins meet).

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(BPU_FLOW)/final_report.tcl
export GDS_ALLOW_EMPTY      = fake.*
export ADDITIONAL_GDS       = $(SLICE_VIEWS)/bpu_slice.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The floorplan check reads the slice outline from the slice's own settings
export SLICE_CONFIG = $(BPU_ROOT)/flow/bpu_slice/config.mk
