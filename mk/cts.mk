# ----------------------------------------------------------------------------
# cts.mk
# Slice clock tree targets and their bad cases
# ----------------------------------------------------------------------------
TREE_WORK    := $(ROOT)/build/cts/check
TREE_LOGS    := $(TREE_WORK)/logs/asap7/bpu_slice/base
TREE_CHECK   := $(ROOT)/flow/scripts/slice_cts_check.tcl
TREE_CASES   := $(ROOT)/tests/cases
TREE_TIMEOUT := 1800

# The stage's database, and its SPEF once routed. Typical is left to the
# sign-off command, which judges clock slew there.
TREE_STAGE   ?= 4_cts
TREE_ODB     ?= $(call slice_db,$(TREE_STAGE).odb)
TREE_SPEF    ?= $(if $(filter 6_final,$(TREE_STAGE)),$(SLICE_FINAL)/6_final.spef)
TREE_CORNERS ?= slow fast

# Targets of the specification's clock tree section. The port registers'
# spread is held tighter at SS, where the slice and top budgets bind.
TREE_PORT_SPREAD_slow := 20
TREE_PORT_SPREAD_fast := 25
TREE_TARGETS = TREE_SKEW_PS=40 TREE_SLEW_PS=60 \
               TREE_PORT_INPUTS='stk_* blk_* trn_*' TREE_PORT_OUTPUTS='psum_*'

TREE_ORFS = timeout $(TREE_TIMEOUT) $(SLICE_ORFS) NUM_CORES=2 WORK_HOME=$(TREE_WORK)

# $(1) database, $(2) corner, $(3) log stem, $(4) SPEF or nothing
tree_run = $(TREE_ORFS) $(TREE_TARGETS) TREE_PORT_SPREAD_PS=$(TREE_PORT_SPREAD_$(2)) \
           TREE_ODB=$(1) TREE_CORNER=$(2) TREE_SDC=$(SLICE_SDC_FUNC) TREE_SPEF=$(4) \
           RUN_SCRIPT=$(TREE_CHECK) RUN_LOG_NAME_STEM=$(3) run

# $(1) corner
define tree_check
  $(call tree_run,$(TREE_ODB),$(1),check_$(TREE_STAGE)_$(1),$(TREE_SPEF)) > /dev/null 2>&1 || status=1; \
  grep -E "^(Clock|PASS|FAIL|CTS CHECK)|^  " $(TREE_LOGS)/check_$(TREE_STAGE)_$(1).log || \
    { echo "FAIL  $(1): no report, see $(TREE_LOGS)/check_$(TREE_STAGE)_$(1).log"; status=1; };
endef

.PHONY: check-cts-slice test-check-cts

check-cts-slice:
	@status=0; \
	$(foreach corner,$(TREE_CORNERS),$(call tree_check,$(corner))) \
	exit $$status

# ============================================================================
# Bad cases
# ============================================================================
# Each case edits the clock tree of TREE_CASE_ODB, and the check must fail
# on the item the case was made for, an item that the unchanged database
# passes. A database that cannot be read must fail too.
TREE_CASE_ODB    ?= $(SLICE_RESULTS)/4_cts.odb
TREE_CASE_CORNER ?= slow

# $(1) case, $(2) item
define tree_case
	@grep -q "^PASS  $(2):" $(TREE_LOGS)/case_base.log || \
	  { echo "FAIL: $(TREE_CASE_ODB) itself does not pass $(2), so $(1) proves nothing"; exit 1; }
	@$(TREE_ORFS) ODB_FILE=$(TREE_CASE_ODB) CASE_ODB=$(TREE_WORK)/cases/$(1).odb \
	  RUN_SCRIPT=$(TREE_CASES)/cts_$(1).tcl RUN_LOG_NAME_STEM=case_$(1) run > /dev/null
	@if $(call tree_run,$(TREE_WORK)/cases/$(1).odb,$(TREE_CASE_CORNER),case_check_$(1),) > /dev/null 2>&1; then \
	  echo "FAIL: the tree check passed $(1)"; exit 1; fi
	@grep -m 1 "^FAIL  $(2):" $(TREE_LOGS)/case_check_$(1).log | sed 's/^FAIL  /pass: $(1) fails, /' | grep . || \
	  { echo "FAIL: $(1) failed, but not on $(2)"; exit 1; }
endef

test-check-cts:
	@mkdir -p $(TREE_WORK)/cases
	@$(call tree_run,$(TREE_CASE_ODB),$(TREE_CASE_CORNER),case_base,) > /dev/null 2>&1 || true
	@test -s $(TREE_LOGS)/case_base.log || { echo "FAIL: no report on $(TREE_CASE_ODB)"; exit 1; }
	$(call tree_case,unbuffered_gate,gate_buffers)
	$(call tree_case,macro_leaf,slew)
	$(call tree_case,late_psum,port_spread)
	@rm -f $(TREE_WORK)/cases/missing.odb
	@if $(call tree_run,$(TREE_WORK)/cases/missing.odb,$(TREE_CASE_CORNER),case_check_missing,) > /dev/null 2>&1; then \
	  echo "FAIL: the tree check passed a missing database"; exit 1; fi
	@grep -m 1 "^FAIL  load:" $(TREE_LOGS)/case_check_missing.log | sed 's/^FAIL  /pass: missing database fails, /' | grep . || \
	  { echo "FAIL: the missing database failed, but not on load"; exit 1; }
	@echo "pass: the tree check failed every bad case on the item it was made for"
