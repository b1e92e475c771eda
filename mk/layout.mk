# ----------------------------------------------------------------------------
# layout.mk
# Layout targets that sign-off does not measure
# ----------------------------------------------------------------------------
LAYOUT_WORK  := $(ROOT)/build/layout
LAYOUT_CHECK := $(ROOT)/scripts/check_floorplan.tcl
LAYOUT_CASES := $(ROOT)/tests/cases

LAYOUT_STAGE      = $(or $(STAGE),6_final)
LAYOUT_CASE_STAGE = $(or $(CASE_STAGE),3_place)

# Own work folders, so that the logs stay out of the flow's, and two threads
# at most beside the flow
LAYOUT_SLICE_ORFS = $(SLICE_ORFS) NUM_CORES=2 WORK_HOME=$(LAYOUT_WORK)/bpu_slice
LAYOUT_TOP_ORFS   = $(TOP_ORFS) NUM_CORES=2 WORK_HOME=$(LAYOUT_WORK)/bpu

.PHONY: check-layout-slice check-layout-top test-check-layout

check-layout-slice:
	ODB_FILE=$(call slice_db,$(LAYOUT_STAGE).odb) $(LAYOUT_SLICE_ORFS) RUN_SCRIPT=$(LAYOUT_CHECK) \
	  RUN_LOG_NAME_STEM=check_$(LAYOUT_STAGE) run

check-layout-top:
	ODB_FILE=$(call top_db,$(LAYOUT_STAGE).odb) $(LAYOUT_TOP_ORFS) RUN_SCRIPT=$(LAYOUT_CHECK) \
	  RUN_LOG_NAME_STEM=check_$(LAYOUT_STAGE) run

# ============================================================================
# Bad cases
# ============================================================================
# The unchanged database must pass, or the cases prove nothing.
# $(1) level, $(2) ORFS command, $(3) database
define layout_clean
	@mkdir -p $(LAYOUT_WORK)/cases/$(1)
	@ODB_FILE=$(3) $(2) RUN_SCRIPT=$(LAYOUT_CHECK) RUN_LOG_NAME_STEM=clean run > /dev/null || \
	  { echo "FAIL: the layout check fails on $(3) itself, see $(LAYOUT_WORK)/$(1)/logs/asap7/$(1)/base/clean.log"; exit 1; }
	@echo "pass: $(1) at $(LAYOUT_CASE_STAGE) meets every target"
endef

# Each case must fail on the named item, not just fail.
# $(1) level, $(2) ORFS command, $(3) database, $(4) case, $(5) item
define layout_case
	@ODB_FILE=$(3) CASE_ODB=$(LAYOUT_WORK)/cases/$(1)/$(4).odb $(2) \
	  RUN_SCRIPT=$(LAYOUT_CASES)/floorplan_$(4).tcl RUN_LOG_NAME_STEM=case_$(4) run > /dev/null
	@if ODB_FILE=$(LAYOUT_WORK)/cases/$(1)/$(4).odb $(2) RUN_SCRIPT=$(LAYOUT_CHECK) \
	      RUN_LOG_NAME_STEM=check_$(4) run > /dev/null 2>&1; then \
	  echo "FAIL: the layout check passed $(4) on $(1)"; exit 1; fi
	@grep -m 1 "^FAIL  $(5):" $(LAYOUT_WORK)/$(1)/logs/asap7/$(1)/base/check_$(4).log | sed 's/^FAIL  /pass: $(4) on $(1) fails, /' | grep . || \
	  { echo "FAIL: $(4) on $(1) failed, but not on $(5)"; exit 1; }
endef

SLICE_CASE_ODB = $(call slice_db,$(LAYOUT_CASE_STAGE).odb)
TOP_CASE_ODB   = $(call top_db,$(LAYOUT_CASE_STAGE).odb)

test-check-layout:
	$(call layout_clean,bpu_slice,$(LAYOUT_SLICE_ORFS),$(SLICE_CASE_ODB))
	$(call layout_case,bpu_slice,$(LAYOUT_SLICE_ORFS),$(SLICE_CASE_ODB),slvt_swap,slvt)
	@if CONSTRAINT_FILES=$(LAYOUT_CASES)/floorplan_clock_slew.sdc ODB_FILE=$(SLICE_CASE_ODB) \
	      $(LAYOUT_SLICE_ORFS) RUN_SCRIPT=$(LAYOUT_CHECK) RUN_LOG_NAME_STEM=check_clock_slew run > /dev/null 2>&1; then \
	  echo "FAIL: the layout check passed a clock-path slew limit"; exit 1; fi
	@grep -m 1 "^FAIL  clock_slew:" $(LAYOUT_WORK)/bpu_slice/logs/asap7/bpu_slice/base/check_clock_slew.log | \
	  sed 's/^FAIL  /pass: clock_slew_sdc on bpu_slice fails, /' | grep . || \
	  { echo "FAIL: the clock-path slew limit failed, but not on clock_slew"; exit 1; }
	$(call layout_clean,bpu,$(LAYOUT_TOP_ORFS),$(TOP_CASE_ODB))
	$(call layout_case,bpu,$(LAYOUT_TOP_ORFS),$(TOP_CASE_ODB),keepout_cell,keepout)
	$(call layout_case,bpu,$(LAYOUT_TOP_ORFS),$(TOP_CASE_ODB),keepout_fill,keepout)
	$(call layout_case,bpu,$(LAYOUT_TOP_ORFS),$(TOP_CASE_ODB),keepout_wire,keepout)
	$(call layout_case,bpu,$(LAYOUT_TOP_ORFS),$(TOP_CASE_ODB),rotated_slice,slices)
	$(call layout_case,bpu,$(LAYOUT_TOP_ORFS),$(TOP_CASE_ODB),slvt_swap,slvt)
	@echo "pass: the layout check failed every bad case on the item it was made for"
