# ----------------------------------------------------------------------------
# eco_layout.mk
# Aliasing ECO on the routed slice database
# ----------------------------------------------------------------------------
# The start database, its parasitics and the work folder can be named on the
# command line, for a trial on a copy of another run. The repair stage is
# made first only when its own results are the start.
ECO_SLICE_WORK    ?= $(SLICE_WORK)
ECO_SLICE_ODB     ?= $(SLICE_FINAL)/6_final.odb
ECO_SLICE_SPEF    ?= $(SLICE_FINAL)/6_final.spef
ECO_SLICE_CORES   ?= 4
ECO_SLICE_SCRIPT  := $(ROOT)/flow/scripts/eco_taken_fold.tcl
ECO_SLICE_ORFS     = $(SLICE_ORFS) NUM_CORES=$(ECO_SLICE_CORES) WORK_HOME=$(ECO_SLICE_WORK) FLOW_VARIANT=eco
ECO_SLICE_RESULTS  = $(ECO_SLICE_WORK)/results/asap7/bpu_slice/eco
ECO_SLICE_OBJECTS  = $(ECO_SLICE_WORK)/objects/asap7/bpu_slice/eco

# Setup slack in ps that a fold gate must leave on its row path, as
# projected before routing. On V3 the routed slack of a spare came out up to
# 52 ps below its projection.
ECO_SLICE_SETUP_MARGIN ?= 60

# Cell of the taken-bit repeaters and of the repeaters on nets of the fold
# that go over their slew limit
ECO_SLICE_REPEATER ?= BUFx4f_ASAP7_75t_R

# The slice's own file list, taken from the patched copy
ECO_SLICE_RTL = $(addprefix $(ECO_WORK)/rtl/,bpu_pkg.sv bpu_clock_gate.sv bpu_ram_128x64.sv bpu_ram_64x64.sv \
                  $(notdir $(sort $(wildcard $(ROOT)/rtl/bpu_slice*.sv))))

ECO_SLICE_INPUTS = $(ECO_SLICE_ODB) $(ECO_SLICE_SPEF) $(SLICE_SDC_FLOW) $(ECO_SLICE_SCRIPT) \
                   $(SLICE_CONFIG) $(ECO_SLICE_RTL)

# $(1) ORFS call, $(2) round, $(3) start database, $(4) its parasitics,
# $(5) log name
eco_slice_run = $(1) run RUN_SCRIPT=$(ECO_SLICE_SCRIPT) RUN_LOG_NAME_STEM=$(5) ECO_ROUND=$(2) \
                  ECO_START_ODB=$(3) ECO_START_SPEF=$(4) ECO_START_SDC=$(SLICE_SDC_FLOW) \
                  ECO_SETUP_MARGIN=$(ECO_SLICE_SETUP_MARGIN) ECO_TAKEN_BUFFER=$(ECO_SLICE_REPEATER)

.PHONY: eco-slice test-eco-slice

# ============================================================================
# ECO stage
# ============================================================================
# The patched RTL is synthesized in the variant too, as the netlist that
# sign-off proves the ECO layout against. The fold round's database is kept
# beside the hold round's. The stage is redone when the content of an input
# changes, and a new date alone redoes nothing.
eco-slice: eco-sources $(if $(filter $(SLICE_FINAL)/%,$(ECO_SLICE_ODB)),slice-repair)
	@for file in $(ECO_SLICE_INPUTS); do \
	  test -f $$file || { echo "FAIL: no $$file for the slice ECO"; exit 1; }; \
	done; \
	sum=$$({ cat $(ECO_SLICE_INPUTS); echo $(ECO_SLICE_SETUP_MARGIN) $(ECO_SLICE_REPEATER); } | sha1sum | cut -c1-40); \
	if [ -f $(ECO_SLICE_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_SLICE_RESULTS)/eco.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco: $(ECO_SLICE_RESULTS) is up to date"; \
	else \
	  rm -rf $(ECO_SLICE_RESULTS) $(subst /results/,/logs/,$(ECO_SLICE_RESULTS)) \
	    $(subst /results/,/reports/,$(ECO_SLICE_RESULTS)) && \
	  $(ECO_SLICE_ORFS) VERILOG_FILES='$(ECO_SLICE_RTL)' synth && \
	  $(call eco_slice_run,$(ECO_SLICE_ORFS),fold,$(ECO_SLICE_ODB),$(ECO_SLICE_SPEF),6_eco_fold) && \
	  cp $(ECO_SLICE_RESULTS)/6_1_fill.odb $(ECO_SLICE_RESULTS)/6_1_fill_fold.odb && \
	  $(call eco_slice_run,$(ECO_SLICE_ORFS),hold,$(ECO_SLICE_RESULTS)/6_1_fill_fold.odb,$(ECO_SLICE_OBJECTS)/6_eco_fold.spef,6_eco_hold) && \
	  cp $(ECO_SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/6_final.sdc && \
	  $(ECO_SLICE_ORFS) do-6_report do-gds && \
	  echo $$sum > $(ECO_SLICE_RESULTS)/eco.inputs; \
	fi

# ============================================================================
# Bad case
# ============================================================================
# One XOR2 spare of the first column is taken before the ECO, which leaves
# three for its four positions. The stage must stop before it changes
# anything, with its own error.
ECO_SLICE_CASES      = $(ECO_SLICE_WORK)/cases
ECO_SLICE_CASE_ORFS  = $(SLICE_ORFS) NUM_CORES=$(ECO_SLICE_CORES) WORK_HOME=$(ECO_SLICE_CASES) FLOW_VARIANT=eco
ECO_SLICE_CASE_LOGS  = $(ECO_SLICE_CASES)/logs/asap7/bpu_slice/eco

test-eco-slice:
	@test -f $(ECO_SLICE_ODB) || { echo "FAIL: no start database $(ECO_SLICE_ODB)"; exit 1; }
	@mkdir -p $(ECO_SLICE_CASES)
	@rm -f $(ECO_SLICE_CASES)/spare_taken.odb $(ECO_SLICE_CASE_LOGS)/eco_spare_taken.log \
	  $(ECO_SLICE_CASES)/results/asap7/bpu_slice/eco/6_1_fill.odb
	@ODB_FILE=$(ECO_SLICE_ODB) CASE_ODB=$(ECO_SLICE_CASES)/spare_taken.odb $(ECO_SLICE_CASE_ORFS) \
	  RUN_SCRIPT=$(ROOT)/tests/cases/eco_spare_taken.tcl RUN_LOG_NAME_STEM=case_spare_taken run > /dev/null && \
	  test -f $(ECO_SLICE_CASES)/spare_taken.odb || \
	  { echo "FAIL: the bad case was not written, see $(ECO_SLICE_CASE_LOGS)/case_spare_taken.log"; exit 1; }
	@if $(call eco_slice_run,$(ECO_SLICE_CASE_ORFS),fold,$(ECO_SLICE_CASES)/spare_taken.odb,$(ECO_SLICE_SPEF),eco_spare_taken) \
	      > /dev/null 2>&1; then \
	  echo "FAIL: the slice ECO ran with a spare short"; exit 1; fi
	@grep -m 1 "ERROR FLW-1110" $(ECO_SLICE_CASE_LOGS)/eco_spare_taken.log | sed 's/^.*ERROR FLW-1110\] /pass: /' | grep . || \
	  { echo "FAIL: the slice ECO stopped, but not for the spares, see $(ECO_SLICE_CASE_LOGS)/eco_spare_taken.log"; exit 1; }
	@! test -e $(ECO_SLICE_CASES)/results/asap7/bpu_slice/eco/6_1_fill.odb || \
	  { echo "FAIL: the slice ECO wrote a database with a spare short"; exit 1; }

# ============================================================================
# Hand-off views of the ECO slice
# ============================================================================
# As the frozen slice's: one session a corner, from constraints without a
# driving cell. The LEF must be the frozen slice's, since the outline and
# the pins are kept, so that the top keeps its layout.
ECO_SLICE_VIEWS    = $(ECO_SLICE_WORK)/views_eco
ECO_SLICE_VIEW_RUN = $(ECO_SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl \
                     RUN_LOG_NAME_STEM=6_views_$(1) CORNERS=$(1) $(SLICE_VIEW_PORTS) \
                     VIEW_SDC=$(ROOT)/constraints/bpu_slice.views.sdc VIEW_DIR=$(ECO_SLICE_VIEWS)

.PHONY: eco-slice-views
eco-slice-views: eco-slice slice-views
	$(call ECO_SLICE_VIEW_RUN,slow) VIEW_LEF=1
	$(call ECO_SLICE_VIEW_RUN,typical)
	$(call ECO_SLICE_VIEW_RUN,fast)
	@cmp -s $(ECO_SLICE_VIEWS)/bpu_slice.lef $(SLICE_VIEWS)/bpu_slice.lef || \
	  { diff $(SLICE_VIEWS)/bpu_slice.lef $(ECO_SLICE_VIEWS)/bpu_slice.lef | head -20; \
	    echo "FAIL: the ECO slice's LEF differs from the frozen slice's"; exit 1; }
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_VIEWS)/bpu_slice.gds
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_VIEWS)/bpu_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_SLICE_VIEWS)/bpu_slice.spef
	rm -f $(ECO_SLICE_VIEWS)/*.sdc $(ECO_SLICE_VIEWS)/*.sdc.*
	$(call handoff_sdc_write,$(ECO_SLICE_ORFS),$(ROOT)/constraints/bpu_slice,$(ECO_SLICE_VIEWS),bpu_slice)

# ============================================================================
# ECO top
# ============================================================================
# The top keeps its routed database and is timed again on the ECO slice's
# views. Its repair stage runs in the flow variant eco and repairs only what
# misses a limit in the flow's own timing; a first round that changes
# nothing leaves the database as it was, and the GDS is merged with the ECO
# slice's. A sub-make runs the stage, so that its variant and margins are
# not passed on to the frozen top's targets.
ECO_TOP_ORFS    = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
                  SLICE_VIEWS=$(ECO_SLICE_VIEWS)
ECO_TOP_RESULTS = $(TOP_WORK)/results/asap7/bpu/eco
ECO_TOP_VIEWS   = $(TOP_WORK)/views_eco

.PHONY: eco-top eco-top-stage eco-top-views
eco-top: eco-slice-views top-repair
	$(MAKE) --no-print-directory eco-top-stage

eco-top-stage: REPAIR_VARIANT      = eco
eco-top-stage: REPAIR_SETUP_MARGIN = 0
eco-top-stage: REPAIR_SLEW_MARGIN  = 0
eco-top-stage: REPAIR_HOLD_MARGIN  = $(TOP_REPAIR_HOLD_MARGIN)
eco-top-stage: REPAIR_ROUNDS       = 1
eco-top-stage: REPAIR_SLEW_VT      = 1
eco-top-stage:
	$(call repair_stage,$(ECO_TOP_ORFS),$(TOP_FINAL),$(ECO_TOP_RESULTS),$(ROOT)/constraints/bpu.func.sdc,$(TOP_CONFIG) \
	  $(addprefix $(ECO_SLICE_VIEWS)/bpu_slice,.lef .gds _slow.lib _fast.lib))

# Hand-off views of the ECO top, as the frozen top's
ECO_TOP_VIEW_RUN = $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=6_views_$(1) \
                   FLOW_VARIANT=eco CORNERS=$(1) VIEW_SDC=$(ROOT)/constraints/bpu.views.sdc VIEW_DIR=$(ECO_TOP_VIEWS)

eco-top-views: eco-top
	$(call ECO_TOP_VIEW_RUN,slow) VIEW_LEF=1 VIEW_LEF_KEEPOUT=1
	$(call ECO_TOP_VIEW_RUN,typical)
	$(call ECO_TOP_VIEW_RUN,fast)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_VIEWS)/bpu.gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_VIEWS)/bpu.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_VIEWS)/bpu.spef
	cp $(addprefix $(ECO_SLICE_VIEWS)/bpu_slice_,slow.lib typical.lib fast.lib) $(ECO_TOP_VIEWS)/
	rm -f $(ECO_TOP_VIEWS)/*.sdc $(ECO_TOP_VIEWS)/*.sdc.*
	$(call handoff_sdc_write,$(ECO_TOP_ORFS) FLOW_VARIANT=eco,$(ROOT)/constraints/bpu,$(ECO_TOP_VIEWS),bpu)

# ============================================================================
# Flat timing of the ECO
# ============================================================================
# The ECO top with its ECO slices, in a folder of its own
.PHONY: eco-flat-timing
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_WORK=$(ROOT)/build/flat_eco \
	  FLAT_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final.spef \
	  FLAT_SLICE_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v FLAT_SLICE_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef

# ============================================================================
# ECO top unchanged
# ============================================================================
# An ECO top that repairs nothing is the frozen top's database byte for
# byte, on which sign-off's frozen check cannot run, nor measure the cells
# added (T16-E). This check stands in for both: it passes only on equal
# files. Its cases: two files that differ, and a missing one, must fail.
.PHONY: check-eco-top-unchanged test-check-eco-top-unchanged
check-eco-top-unchanged:
	@$(ROOT)/scripts/same_database.sh $(TOP_FINAL)/6_final.odb $(ECO_TOP_RESULTS)/6_final.odb

test-check-eco-top-unchanged:
	@if $(ROOT)/scripts/same_database.sh $(ROOT)/tests/cases/same_database_frozen.txt \
	    $(ROOT)/tests/cases/same_database_changed.txt; then \
	  echo "FAIL: the check passed two files that differ"; exit 1; fi
	@if $(ROOT)/scripts/same_database.sh $(ROOT)/tests/cases/same_database_frozen.txt \
	    $(ROOT)/tests/cases/same_database_missing.txt; then \
	  echo "FAIL: the check passed a missing file"; exit 1; fi
	@$(ROOT)/scripts/same_database.sh $(ROOT)/tests/cases/same_database_frozen.txt \
	  $(ROOT)/tests/cases/same_database_frozen.txt > /dev/null || \
	  { echo "FAIL: the check failed a file against itself"; exit 1; }
	@echo "pass: the unchanged-database check failed both bad cases"
