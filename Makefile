# ----------------------------------------------------------------------------
# Makefile
# Physical flow targets of the slice and top levels
# ----------------------------------------------------------------------------
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

export TMPDIR := /tmp

# Yosys maps every flop to DFFHQx4, which has no scan twin. SLVT buffers and
# two-input XOR and XNOR gates are barred because ABC and the resizer took the
# slice to 33.5% SLVT cells with them, against a limit of 32%. The platform
# overwrites DONT_USE_CELLS, so the list is given on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
            BUF*_ASAP7_75t_SL XNOR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

# ORFS does not track hook scripts. When their content differs from the one
# recorded beside the stage's first result, the stage and every later one are
# cleared and run again; a new date alone redoes nothing.
restart = sum=$$(cat $(2) | sha1sum | cut -c1-40); stamp=$(1).inputs; \
          if [ -f $(1) ] && [ "$$(cat $$stamp 2>/dev/null)" != "$$sum" ]; then $(3); fi; \
          mkdir -p $$(dirname $$stamp); echo $$sum > $$stamp

# ============================================================================
# Slice
# ============================================================================
SLICE_CONFIG  := $(ROOT)/flow/bpu_slice/config.mk
SLICE_WORK    := $(ROOT)/build/bpu_slice
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/bpu_slice/base
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/bpu_slice/base
SLICE_FINAL   := $(SLICE_WORK)/results/asap7/bpu_slice/repair

# The repair stage on the routed database writes the final files of each
# level to a flow variant of its own. A stage's database by file name:
slice_db = $(if $(filter 6_final%,$(1)),$(SLICE_FINAL),$(SLICE_RESULTS))/$(1)
top_db   = $(if $(filter 6_final%,$(1)),$(TOP_FINAL),$(TOP_RESULTS))/$(1)
SLICE_ORFS     = $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK)
SLICE_RUN      = $(SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2)

SLICE_FLOORPLAN_HOOKS := $(SLICE_CONFIG) \
                         $(ROOT)/flow/bpu_slice/macro_place.tcl \
                         $(ROOT)/flow/bpu_slice/pins.tcl \
                         $(ROOT)/flow/bpu_slice/pdn.tcl \
                         $(ROOT)/flow/scripts/scan_swap.tcl
SLICE_PLACE_HOOKS     := $(ROOT)/flow/bpu_slice/global_place_post.tcl \
                         $(ROOT)/flow/scripts/resize_pre.tcl \
                         $(ROOT)/flow/scripts/scan_enable_tree.tcl \
                         $(ROOT)/flow/scripts/port_drive.tcl \
                         $(ROOT)/flow/scripts/scan_stitch.tcl \
                         $(ROOT)/flow/scripts/spare_gates.tcl \
                         $(ROOT)/flow/scripts/fence_release.tcl

SLICE_SDC_FLOW  := $(ROOT)/constraints/bpu_slice.sdc
SLICE_SDC_FUNC  := $(ROOT)/constraints/bpu_slice.func.sdc
SLICE_SDC_SHIFT := $(ROOT)/constraints/bpu_slice.shift.sdc

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views

slice-synth:
	$(SLICE_ORFS) synth

slice-floorplan:
	@$(call restart,$(SLICE_RESULTS)/2_1_floorplan.odb,$(SLICE_FLOORPLAN_HOOKS),$(SLICE_ORFS) clean_floorplan)
	$(SLICE_ORFS) floorplan

slice-place: slice-floorplan
	@$(call restart,$(SLICE_RESULTS)/3_3_place_gp.odb,$(SLICE_PLACE_HOOKS),$(SLICE_ORFS) clean_place)
	$(SLICE_ORFS) place

SLICE_CTS_HOOKS := $(ROOT)/flow/scripts/slice_cts_pre.tcl \
                   $(ROOT)/flow/scripts/scan_reorder.tcl \
                   $(ROOT)/flow/scripts/slice_cts_balance.tcl \
                   $(ROOT)/flow/scripts/macro_clock_detach.tcl \
                   $(ROOT)/flow/scripts/macro_clock_attach.tcl \
                   $(ROOT)/flow/scripts/cts_post.tcl \
                   $(ROOT)/flow/scripts/set_rc.tcl

slice-cts: slice-place
	@$(call restart,$(SLICE_RESULTS)/4_1_cts.odb,$(SLICE_CTS_HOOKS),$(SLICE_ORFS) clean_cts)
	$(SLICE_ORFS) cts

SLICE_ROUTE_HOOKS := $(ROOT)/flow/bpu_slice/route.mk $(ROOT)/flow/scripts/grt_margins.tcl

slice-route: slice-cts
	@$(call restart,$(SLICE_RESULTS)/5_1_grt.odb,$(SLICE_ROUTE_HOOKS),$(SLICE_ORFS) clean_route)
	$(SLICE_ORFS) route

slice-final: slice-route
	$(SLICE_ORFS) finish

# ============================================================================
# Repair stage on the routed database
# ============================================================================
# flow/scripts/repair_eco.tcl repairs slew, capacitance, setup and hold on
# the routed and filled database with the flow's extracted parasitics, and
# routes only the nets whose pins changed. The flow's final report and GDS
# steps then run in the variant 'repair'. The stage is redone when the
# content of its database, parasitics, constraints, script or configuration
# changes.
REPAIR_SCRIPT := $(ROOT)/flow/scripts/repair_eco.tcl
REPAIR_SETUP_MARGIN ?= 10
REPAIR_SLEW_MARGIN  ?= 20
# Clock slew at SS above which a register moves to a nearer leaf: sign-off's
# 60 ps at TT over the ratio of SS to TT slew on V4b's worst clock pin
# (72.5 / 69.3 ps)
REPAIR_CLOCK_SLEW   ?= 57
# Buffer for registers that no nearer leaf can take
REPAIR_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_L
# Reach in um around a pin without access point whose cells' nets are
# routed again, and whose new cells are moved away from it
REPAIR_ACCESS_WINDOW ?= 2
# Sessions of a round that may stop on new pins without access point
REPAIR_ACCESS_SESSIONS ?= 5
# Threshold-voltage flavours of the platform's cells, fast to slow, by
# which the stage slows a hold path in place before it adds buffers
REPAIR_VT_FLAVOURS ?= _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R
# 1: the driver of a net over its slew limit is first set to a faster
# flavour in place, before repair_design buffers what is left (the top)
REPAIR_SLEW_VT ?= 0

# The hold margin is the configuration's HOLD_SLACK_MARGIN unless
# REPAIR_HOLD_MARGIN is set, and the stage writes to the flow variant
# REPAIR_VARIANT. Both can be set for a target of its own.
REPAIR_HOLD_MARGIN ?=
REPAIR_VARIANT     ?= repair
REPAIR_ROUNDS      ?= 2

# One round: $(1) ORFS call, $(2) round, $(3) database, $(4) parasitics,
# $(5) constraints, $(6) results, $(7) session. A session that stops on new
# pins without access point (FLW-1019) has written them, and the round runs
# again in a new session, up to REPAIR_ACCESS_SESSIONS; each stopped
# session's log is kept as 6_repair_ROUND_accessN.log.
repair_session = $(1) FLOW_VARIANT=$(REPAIR_VARIANT) run RUN_SCRIPT=$(REPAIR_SCRIPT) RUN_LOG_NAME_STEM=6_repair_$(2) \
                   REPAIR_ODB=$(3) REPAIR_SPEF=$(4) REPAIR_SDC=$(5) REPAIR_ACCESS_PINS=$(6)/6_repair_$(2).access \
                   REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) \
                   REPAIR_CLOCK_SLEW=$(REPAIR_CLOCK_SLEW) REPAIR_CLOCK_BUFFER=$(REPAIR_CLOCK_BUFFER) \
                   REPAIR_ACCESS_WINDOW=$(REPAIR_ACCESS_WINDOW) \
                   REPAIR_ACCESS_SESSION=$(7) REPAIR_ACCESS_SESSIONS=$(REPAIR_ACCESS_SESSIONS) \
                   REPAIR_VT_FLAVOURS='$(REPAIR_VT_FLAVOURS)' REPAIR_SLEW_VT=$(REPAIR_SLEW_VT) \
                   $(if $(REPAIR_HOLD_MARGIN),HOLD_SLACK_MARGIN=$(REPAIR_HOLD_MARGIN))
repair_log = $(subst /results/,/logs/,$(1))/6_repair_$(2)
repair_round = { session=1; \
                 until $(call repair_session,$(1),$(2),$(3),$(4),$(5),$(6),$$session); do \
                   grep -q "FLW-1019" $(call repair_log,$(6),$(2)).log && [ $$session -lt $(REPAIR_ACCESS_SESSIONS) ] || exit 1; \
                   cp $(call repair_log,$(6),$(2)).log $(call repair_log,$(6),$(2))_access$$session.log; \
                   session=$$((session + 1)); \
                 done; } && \
               $(1) FLOW_VARIANT=$(REPAIR_VARIANT) do-6_report

# Two rounds, the second on the first one's extraction, which finds what
# the first round's estimates missed. Each round's database is kept. A first
# round that routed nothing (FLW-1005: nothing changed, or only cells set to
# a slower flavour in place, whose wires and parasitics stand) leaves
# nothing for the second, which is then not run, and REPAIR_ROUNDS = 1 runs
# the first alone.
# $(1) ORFS call, $(2) base results, $(3) repair results, $(4) constraints, $(5) configuration
define repair_stage
	@inputs="$(2)/6_1_fill.odb $(2)/6_final.spef $(4) $(REPAIR_SCRIPT) $(ROOT)/flow/scripts/clock_sinks.tcl $(5)"; \
	sum=$$( (cat $$inputs; echo $(REPAIR_SETUP_MARGIN) $(REPAIR_SLEW_MARGIN) $(REPAIR_CLOCK_SLEW) $(REPAIR_CLOCK_BUFFER) $(REPAIR_ACCESS_WINDOW) $(REPAIR_ACCESS_SESSIONS) $(REPAIR_VT_FLAVOURS) $(REPAIR_SLEW_VT) $(REPAIR_HOLD_MARGIN) $(REPAIR_ROUNDS)) | sha1sum | cut -c1-40) || exit 1; \
	if [ -f $(3)/6_final.gds ] && [ "$$(cat $(3)/repair.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "repair: $(3) is up to date"; \
	else \
	  rm -rf $(3) && \
	  $(call repair_round,$(1),1,$(2)/6_1_fill.odb,$(2)/6_final.spef,$(4),$(3)) && \
	  cp $(3)/6_1_fill.odb $(3)/6_1_fill_round1.odb && cp $(3)/6_final.spef $(3)/6_final_round1.spef && \
	  if grep -q "FLW-1005" $(subst /results/,/logs/,$(3))/6_repair_1.log; then \
	    echo "repair: the first round routed nothing, no second round"; \
	  elif [ "$(REPAIR_ROUNDS)" = 1 ]; then \
	    echo "repair: one round"; \
	  else \
	    $(call repair_round,$(1),2,$(3)/6_1_fill_round1.odb,$(3)/6_final_round1.spef,$(4),$(3)); \
	  fi && \
	  $(1) FLOW_VARIANT=$(REPAIR_VARIANT) do-gds && \
	  echo $$sum > $(3)/repair.inputs; \
	fi
endef

.PHONY: slice-repair
slice-repair: slice-final
	$(call repair_stage,$(SLICE_ORFS),$(SLICE_RESULTS),$(SLICE_FINAL),$(SLICE_SDC_FLOW),$(SLICE_CONFIG))

# Hand-off views. One session a corner, so that each view keeps its own
# clock-to-output, from constraints without a driving cell. The delivered
# SDC of each mode and corner is written from the final database
# (mk/handoff_sdc.mk).
SLICE_VIEW_PORTS = VIEW_PORT_INPUTS='stk_* blk_* trn_*' VIEW_PORT_OUTPUTS='psum_*'
SLICE_VIEW_RUN = $(call SLICE_RUN,write_views,6_views_$(1)) FLOW_VARIANT=repair CORNERS=$(1) $(SLICE_VIEW_PORTS) \
                 VIEW_SDC=$(ROOT)/constraints/bpu_slice.views.sdc VIEW_DIR=$(SLICE_VIEWS)

slice-views: slice-repair
	$(call SLICE_VIEW_RUN,slow) VIEW_LEF=1
	$(call SLICE_VIEW_RUN,typical)
	$(call SLICE_VIEW_RUN,fast)
	cp $(SLICE_FINAL)/6_final.gds $(SLICE_VIEWS)/bpu_slice.gds
	cp $(SLICE_FINAL)/6_final.v $(SLICE_VIEWS)/bpu_slice.v
	cp $(SLICE_FINAL)/6_final.spef $(SLICE_VIEWS)/bpu_slice.spef
	rm -f $(SLICE_VIEWS)/*.sdc $(SLICE_VIEWS)/*.sdc.*
	$(call handoff_sdc_write,$(SLICE_ORFS) FLOW_VARIANT=repair,$(ROOT)/constraints/bpu_slice,$(SLICE_VIEWS),bpu_slice)

SLICE_VIEWS := $(SLICE_WORK)/views

# Views of the slice with its tree and estimated wires, so that the top can
# start before the slice is routed. Their clock latency differs from the
# routed slice's, so the top is signed off on the hand-off views.
SLICE_CTS_VIEWS := $(SLICE_WORK)/views_cts
SLICE_CTS_VIEW_RUN = $(call SLICE_RUN,write_views,4_views_$(1)) CORNERS=$(1) VIEW_STAGE=4_cts $(SLICE_VIEW_PORTS) \
                     VIEW_SDC=$(ROOT)/constraints/bpu_slice.views.sdc VIEW_DIR=$(SLICE_CTS_VIEWS)

.PHONY: slice-cts-views
slice-cts-views: slice-cts
	$(call SLICE_CTS_VIEW_RUN,slow) VIEW_LEF=1
	$(call SLICE_CTS_VIEW_RUN,typical)
	$(call SLICE_CTS_VIEW_RUN,fast)

# ============================================================================
# Slice reports
# ============================================================================
.PHONY: slice-place-timing slice-place-image slice-final-image slice-clean

# Sign-off modes at SS on the placed slice, with ideal clocks
slice-place-timing: slice-place
	$(call SLICE_RUN,report_timing,3_place_timing_func) TIMING_ODB=3_place.odb \
	  TIMING_SDC=$(SLICE_SDC_FUNC) TIMING_CORNER=slow
	$(call SLICE_RUN,report_timing,3_place_timing_shift) TIMING_ODB=3_place.odb \
	  TIMING_SDC=$(SLICE_SDC_SHIFT) TIMING_CORNER=slow

slice-place-image: slice-place
	IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb IMAGE_FILE=$(SLICE_WORK)/bpu_slice_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui $(ROOT)/flow/scripts/layout_image.tcl

slice-final-image:
	IMAGE_ODB=$(SLICE_FINAL)/6_final.odb IMAGE_FILE=$(SLICE_WORK)/bpu_slice_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui $(ROOT)/flow/scripts/layout_image.tcl

slice-clean:
	$(SLICE_ORFS) clean_all

# Sign-off's static drop of the last whole run, as a picture per rail
.PHONY: slice-ir-image top-ir-image
slice-ir-image:
	python3 $(ROOT)/scripts/ir_map.py --ir $(or $(IR_RUN),$(ROOT)/build/signoff/bpu_slice)/ir \
	  --limit-pct 0.5 --bin-um 0.5 --out $(SLICE_WORK)/bpu_slice_ir.png

top-ir-image:
	python3 $(ROOT)/scripts/ir_map.py --ir $(or $(IR_RUN),$(ROOT)/build/signoff/bpu)/ir \
	  --limit-pct 2.0 --bin-um 1.0 --out $(TOP_WORK)/bpu_ir.png

# ============================================================================
# Slice CI
# ============================================================================
# Through global placement. The flow's own logs are searched for constraints
# that match nothing and for check_setup warnings, then the placed database
# is checked in every mode. In shift, OpenSTA passes no clock through a gate
# whose test enable is held at 1, so that mode is checked for names only and
# left to the early sign-off run, which times those registers.
.PHONY: ci-slice-place

ci-slice-place: slice-floorplan
	@$(call restart,$(SLICE_RESULTS)/3_3_place_gp.odb,$(SLICE_PLACE_HOOKS),$(SLICE_ORFS) clean_place)
	$(SLICE_ORFS) 3_3_place_gp
	@if grep -E "'[^']*' not found|no valid objects" $(SLICE_LOGS)/1_synth.log; then \
	  echo "FAIL: the flow SDC names objects that do not exist"; exit 1; fi
	@if sed -n '/Floorplan check_setup/,/number instances/p' $(SLICE_LOGS)/2_1_floorplan.log | grep Warning; then \
	  echo "FAIL: check_setup warnings at floorplan"; exit 1; fi
	@if grep -E '^\[ERROR (MPL|PDN|TAP|GPL)' $(SLICE_LOGS)/2_*.log $(SLICE_LOGS)/3_*.log; then \
	  echo "FAIL: macro, grid or placement errors in the flow logs"; exit 1; fi
	$(call SLICE_RUN,check_place,3_3_check_flow) CHECK_ODB=3_3_place_gp.odb \
	  CHECK_SDC=$(SLICE_SDC_FLOW) CHECK_GRID=1
	$(call SLICE_RUN,check_place,3_3_check_func) CHECK_ODB=3_3_place_gp.odb \
	  CHECK_SDC=$(SLICE_SDC_FUNC)
	$(call SLICE_RUN,check_place,3_3_check_shift) CHECK_ODB=3_3_place_gp.odb \
	  CHECK_SDC=$(SLICE_SDC_SHIFT) CHECK_SETUP=0
	signoff run $(ROOT)/signoff/bpu_slice.toml -j $(NUM_CORES) --early $(SLICE_RESULTS)/3_3_place_gp.odb \
	  --out $(SLICE_WORK)/signoff_early

# ============================================================================
# Top
# ============================================================================
TOP_CONFIG  := $(ROOT)/flow/bpu/config.mk
TOP_WORK    := $(ROOT)/build/bpu
TOP_RESULTS := $(TOP_WORK)/results/asap7/bpu/base
TOP_FINAL   := $(TOP_WORK)/results/asap7/bpu/repair
# The release was routed on 8 threads, and a detailed route depends on its
# thread count, so 8 is the default that make signoff rebuilds it with
TOP_CORES   ?= 8
TOP_VIEWS   := $(TOP_WORK)/abstract
TOP_ORFS     = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
               SLICE_VIEWS=$(TOP_VIEWS)

.PHONY: top-abstract top-synth top-floorplan top-place top-cts top-route top-final top-place-timing top-place-image

# The top reads the slice's hand-off views. CI, which builds no slice layout,
# sets SLICE_VIEW_SOURCE=estimate and takes a floorplan-stage abstract whose
# arcs are the slice's port budgets. Files are replaced only when their
# content changes, so that ORFS, which goes by dates, does not synthesize the
# top again for unchanged views.
SLICE_VIEW_SOURCE ?= layout
ifeq ($(SLICE_VIEW_SOURCE),estimate)
top-abstract:
	python3 $(ROOT)/flow/bpu/slice_abstract.py $(TOP_WORK)/abstract.new
else ifeq ($(SLICE_VIEW_SOURCE),cts)
top-abstract: slice-cts-views
	rm -rf $(TOP_WORK)/abstract.new
	mkdir -p $(TOP_WORK)/abstract.new
	cp $(addprefix $(SLICE_CTS_VIEWS)/bpu_slice,.lef _slow.lib _typical.lib _fast.lib _slow.latency) $(TOP_WORK)/abstract.new/
else
top-abstract: slice-views
	rm -rf $(TOP_WORK)/abstract.new
	mkdir -p $(TOP_WORK)/abstract.new
	cp $(addprefix $(SLICE_VIEWS)/bpu_slice,.lef .gds _slow.lib _typical.lib _fast.lib _slow.latency) $(TOP_WORK)/abstract.new/
endif
	mkdir -p $(TOP_VIEWS)
	for file in $(TOP_WORK)/abstract.new/*; do \
	  cmp -s $$file $(TOP_VIEWS)/$$(basename $$file) || cp $$file $(TOP_VIEWS)/; \
	done

top-synth: top-abstract
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

TOP_CTS_HOOKS := $(ROOT)/flow/scripts/macro_clock_detach.tcl \
                 $(ROOT)/flow/scripts/macro_clock_attach.tcl \
                 $(ROOT)/flow/bpu/cts_pre.tcl \
                 $(ROOT)/flow/bpu/cts.tcl \
                 $(ROOT)/flow/bpu/slice_trunk.tcl \
                 $(ROOT)/flow/bpu/macro_clock_buffer.tcl \
                 $(ROOT)/flow/scripts/clock_sinks.tcl \
                 $(ROOT)/flow/scripts/scan_reorder.tcl \
                 $(ROOT)/flow/bpu/scan_head.tcl \
                 $(ROOT)/flow/bpu/scan_head_hold.tcl

top-cts: top-place
	@$(call restart,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_CTS_HOOKS),$(TOP_ORFS) clean_cts)
	$(TOP_ORFS) cts

top-route: top-cts
	$(TOP_ORFS) route

# The slice's GDS is merged at the end, from its hand-off views
top-final: top-route
	cmp -s $(SLICE_VIEWS)/bpu_slice.gds $(TOP_VIEWS)/bpu_slice.gds || cp $(SLICE_VIEWS)/bpu_slice.gds $(TOP_VIEWS)/
	$(TOP_ORFS) finish

.PHONY: top-repair
# The slice's views are inputs too: a repaired or ECO slice that keeps its
# LEF gives the top new timing views without a new layout. The top repairs
# with the slice's margins before detailed routing, in its tree stage and
# after global routing, because on T14 its incremental detailed route after
# a repair stopped twice on pins without access point (runs/top_route.rst).
# After routing it repairs only what misses a limit in the flow's own
# timing, so that a routed top that meets them stands as it is, in one
# round, since each round costs a detailed route of the whole top, which
# took 80 minutes a session on T15 and stopped on pins without access point
# in each. Hold keeps TOP_REPAIR_HOLD_MARGIN over the flow's own timing:
# the 5 ps that the top keeps at sign-off at every corner, and 2 ps for
# sign-off's reading below the flow's (up to 1.3 ps at FF on registers
# behind clock gates on R101-T, make top-hold-compare). Cells set to a
# slower flavour in place for hold, and drivers set to a faster one for
# slew, come first and need no routing.
TOP_REPAIR_HOLD_MARGIN ?= 7
top-repair: REPAIR_SETUP_MARGIN = 0
top-repair: REPAIR_SLEW_MARGIN  = 0
top-repair: REPAIR_HOLD_MARGIN  = $(TOP_REPAIR_HOLD_MARGIN)
top-repair: REPAIR_ROUNDS       = 1
top-repair: REPAIR_SLEW_VT      = 1
top-repair: top-final
	$(call repair_stage,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_FINAL),$(ROOT)/constraints/bpu.func.sdc,$(TOP_CONFIG) \
	  $(addprefix $(TOP_VIEWS)/bpu_slice,.lef .gds _slow.lib _fast.lib))

TOP_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/bpu/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# Hand-off views of the top, one session a corner as the slice's, from its
# sign-off constraints in the functional mode without a driving cell on the
# clock (constraints/bpu.views.sdc). The folder also holds the slice's
# Liberty views that the top was built on, so that the top's netlist can be
# timed from it alone, and the delivered SDC of each mode and corner.
TOP_HANDOFF := $(TOP_WORK)/views
TOP_VIEW_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=6_views_$(1) \
               FLOW_VARIANT=repair CORNERS=$(1) VIEW_SDC=$(ROOT)/constraints/bpu.views.sdc VIEW_DIR=$(TOP_HANDOFF)

.PHONY: top-views
top-views: top-repair
	$(call TOP_VIEW_RUN,slow) VIEW_LEF=1 VIEW_LEF_KEEPOUT=1
	$(call TOP_VIEW_RUN,typical)
	$(call TOP_VIEW_RUN,fast)
	cp $(TOP_FINAL)/6_final.gds $(TOP_HANDOFF)/bpu.gds
	cp $(TOP_FINAL)/6_final.v $(TOP_HANDOFF)/bpu.v
	cp $(TOP_FINAL)/6_final.spef $(TOP_HANDOFF)/bpu.spef
	cp $(addprefix $(TOP_VIEWS)/bpu_slice_,slow.lib typical.lib fast.lib) $(TOP_HANDOFF)/
	rm -f $(TOP_HANDOFF)/*.sdc $(TOP_HANDOFF)/*.sdc.*
	$(call handoff_sdc_write,$(TOP_ORFS) FLOW_VARIANT=repair,$(ROOT)/constraints/bpu,$(TOP_HANDOFF),bpu)

# Sign-off modes at SS on the placed top, with ideal clocks
top-place-timing: top-place
	$(call TOP_RUN,report_timing,3_place_timing_func) TIMING_ODB=3_place.odb \
	  TIMING_SDC=$(ROOT)/constraints/bpu.func.sdc TIMING_CORNER=slow
	$(call TOP_RUN,report_timing,3_place_timing_shift) TIMING_ODB=3_place.odb \
	  TIMING_SDC=$(ROOT)/constraints/bpu.shift.sdc TIMING_CORNER=slow

top-final-image:
	IMAGE_ODB=$(TOP_FINAL)/6_final.odb IMAGE_FILE=$(TOP_WORK)/bpu_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui $(ROOT)/flow/scripts/layout_image.tcl

top-place-image: top-place
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_FILE=$(TOP_WORK)/bpu_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui $(ROOT)/flow/scripts/layout_image.tcl

# Sign-off feed points under the top's bumps, from the M9 straps that the
# grid puts down at floorplan. The check writes them again from the final
# layout and fails where the committed file differs.
BUMP_SOURCES   = BUMP_LAYER=M9 BUMP_PITCH_UM=40 BUMP_SIZE_UM=16 BUMP_STEP_UM=4 \
                 openroad -exit -no_splash $(ROOT)/scripts/bump_sources.tcl
BUMP_REFERENCE = $(ROOT)/signoff/bpu.bumps.toml

.PHONY: bump-sources check-bump-sources test-bump-sources
bump-sources:
	BUMP_ODB=$(TOP_RESULTS)/$(or $(STAGE),2_floorplan).odb BUMP_TOML=$(ROOT)/signoff/bpu.bumps.toml \
	  $(BUMP_SOURCES)

check-bump-sources:
	@test -f $(BUMP_REFERENCE) || { echo "FAIL: no bump sources $(BUMP_REFERENCE)"; exit 1; }
	mkdir -p $(ROOT)/build/bumps
	rm -f $(ROOT)/build/bumps/bpu.bumps.toml
	BUMP_ODB=$(call top_db,$(or $(STAGE),6_final).odb) BUMP_TOML=$(ROOT)/build/bumps/bpu.bumps.toml \
	  $(BUMP_SOURCES)
	@if cmp -s $(ROOT)/build/bumps/bpu.bumps.toml $(BUMP_REFERENCE); then \
	  echo "pass: bump sources match the layout"; \
	else \
	  echo "FAIL: $(BUMP_REFERENCE) differs from the sources of the layout (make bump-sources)"; exit 1; \
	fi

# The sources of the first 293 x 310 um die must not pass on the current one
test-bump-sources:
	@mkdir -p $(ROOT)/build/bumps
	@if $(MAKE) --no-print-directory check-bump-sources \
	     BUMP_REFERENCE=$(ROOT)/tests/cases/bumps_first_outline.toml > $(ROOT)/build/bumps/test.log 2>&1; then \
	  echo "FAIL: bump sources of another die passed"; exit 1; \
	elif grep -q "^FAIL: .* differs" $(ROOT)/build/bumps/test.log; then \
	  echo "pass: bump sources of another die rejected"; \
	else \
	  cat $(ROOT)/build/bumps/test.log; echo "FAIL: the check did not run"; exit 1; \
	fi

# ============================================================================
# Floorplan and scan targets
# ============================================================================
.PHONY: check-floorplan-slice check-floorplan-top test-check-floorplan

check-floorplan-slice:
	ODB_FILE=$(SLICE_RESULTS)/$(or $(STAGE),3_place).odb $(SLICE_ORFS) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl run

check-floorplan-top:
	ODB_FILE=$(TOP_RESULTS)/$(or $(STAGE),3_place).odb $(TOP_ORFS) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl run

# Each bad case writes CASE_ODB from the placed top, and the check must fail on it
test-check-floorplan:
	mkdir -p $(TOP_WORK)/cases
	for case in $(ROOT)/tests/cases/floorplan_*.tcl; do \
	  bad=$(TOP_WORK)/cases/$$(basename $$case .tcl).odb; \
	  ODB_FILE=$(TOP_RESULTS)/3_place.odb CASE_ODB=$$bad $(TOP_ORFS) RUN_SCRIPT=$$case run || exit 1; \
	  if ODB_FILE=$$bad $(TOP_ORFS) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl run; then \
	    echo "FAIL: the floorplan check passed $$(basename $$case)"; exit 1; fi; \
	done
	echo "pass: the floorplan check failed every bad case"

# ============================================================================
# Checks of the project's own
# ============================================================================
include $(sort $(wildcard $(ROOT)/mk/*.mk))

# ============================================================================
# Sign-off
# ============================================================================
# Both levels from their sources to GDS, the sign-off command on each, and
# the project's own checks. The top's layout runs beside the slice's
# sign-off and ECO. RELEASE=1 gives each sign-off run the release bars.
.PHONY: signoff
signoff:
	RELEASE=$(RELEASE) scripts/signoff.sh

# ============================================================================
# CI
# ============================================================================
.PHONY: ci
ci:
	scripts/ci.sh
