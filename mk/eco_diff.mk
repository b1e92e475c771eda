# ----------------------------------------------------------------------------
# eco_diff.mk
# Instance and net diff of the slice's ECO database
# ----------------------------------------------------------------------------
FROZEN_ODB         ?= $(SLICE_FINAL)/6_final.odb
ECO_ODB            ?= $(SLICE_WORK)/results/asap7/bpu_slice/eco/6_final.odb
ECO_DIFF_ALLOWANCE ?= $(ROOT)/eco/bpu_slice.eco_diff.toml
ECO_DIFF_REPORT    ?= $(SLICE_WORK)/eco_diff/bpu_slice.eco_diff.txt
ECO_DIFF_LOG        = $(basename $(ECO_DIFF_REPORT)).log
ECO_DIFF_CASES     := $(ROOT)/build/eco_diff/cases

# Two threads beside the other work. A run that outlasts the limit is a FAIL.
ECO_DIFF_OPENROAD = timeout 1200 openroad -exit -no_splash -threads 2

.PHONY: eco-diff test-eco-diff

# ============================================================================
# Diff
# ============================================================================
# The report is the ECO diff of the hand-off. OpenROAD aborts inside
# read_db on a damaged database, so a run that ends without a verdict line
# is turned into a FAIL here.
eco-diff:
	@mkdir -p $(dir $(ECO_DIFF_REPORT))
	@FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(ECO_ODB) ECO_DIFF_ALLOWANCE=$(ECO_DIFF_ALLOWANCE) \
	  ECO_DIFF_REPORT=$(ECO_DIFF_REPORT) $(ECO_DIFF_OPENROAD) -python $(ROOT)/scripts/eco_diff.py \
	  > $(ECO_DIFF_LOG) 2>&1; status=$$?; \
	cat $(ECO_DIFF_LOG); \
	if ! grep -Eq '^(PASS|FAIL): ' $(ECO_DIFF_LOG); then \
	  echo "FAIL: the ECO diff stopped without a verdict, exit status $$status"; exit 1; \
	fi; \
	[ $$status -eq 0 ] && grep -q '^PASS: ' $(ECO_DIFF_LOG)

# ============================================================================
# Cases
# ============================================================================
# $(1) case script in tests/cases, which writes its database from the frozen one
define eco_diff_case
	@rm -f $(ECO_DIFF_CASES)/$(1).odb
	@ODB_FILE=$(FROZEN_ODB) CASE_ODB=$(ECO_DIFF_CASES)/$(1).odb FLOW_HOME=$(FLOW_HOME) \
	  $(ECO_DIFF_OPENROAD) $(ROOT)/tests/cases/$(1).tcl > $(ECO_DIFF_CASES)/$(1).build.log 2>&1 && \
	  test -f $(ECO_DIFF_CASES)/$(1).odb || \
	  { cat $(ECO_DIFF_CASES)/$(1).build.log; echo "FAIL: the case $(1) was not built"; exit 1; }
endef

# $(1) case, $(2) frozen database, $(3) ECO database, $(4) allowance,
# $(5) line the diff must fail with
define eco_diff_fails
	@if $(MAKE) --no-print-directory eco-diff FROZEN_ODB=$(2) ECO_ODB=$(3) ECO_DIFF_ALLOWANCE=$(4) \
	      ECO_DIFF_REPORT=$(ECO_DIFF_CASES)/$(1).txt > $(ECO_DIFF_CASES)/$(1).make.log 2>&1; then \
	  echo "FAIL: the ECO diff passed $(1)"; exit 1; \
	fi
	@grep -Em 1 '$(5)' $(ECO_DIFF_CASES)/$(1).make.log | cut -c1-160 | sed 's/^/pass: $(1) fails, /' | grep . || \
	  { tail -n 20 $(ECO_DIFF_CASES)/$(1).make.log; echo "FAIL: $(1) failed, but not with $(5)"; exit 1; }
endef

# The spare fold of every position, with a repair buffer and a filler taken
# out, must pass, or the bad cases prove nothing. Each bad case must then
# fail with its own line.
test-eco-diff:
	@test -f $(FROZEN_ODB) || { echo "FAIL: no frozen database $(FROZEN_ODB)"; exit 1; }
	@mkdir -p $(ECO_DIFF_CASES)
	@rm -f $(ECO_DIFF_CASES)/missing.odb $(ECO_DIFF_CASES)/missing.toml
	$(call eco_diff_case,eco_diff_spare_fold)
	@$(MAKE) --no-print-directory eco-diff ECO_ODB=$(ECO_DIFF_CASES)/eco_diff_spare_fold.odb \
	    ECO_DIFF_REPORT=$(ECO_DIFF_CASES)/eco_diff_spare_fold.txt \
	    > $(ECO_DIFF_CASES)/eco_diff_spare_fold.make.log 2>&1 || \
	  { tail -n 30 $(ECO_DIFF_CASES)/eco_diff_spare_fold.make.log; \
	    echo "FAIL: the ECO diff failed eco_diff_spare_fold, a good ECO"; exit 1; }
	@grep '^PASS: ' $(ECO_DIFF_CASES)/eco_diff_spare_fold.make.log | sed 's/^PASS: /pass: eco_diff_spare_fold passes, /'

	$(call eco_diff_case,eco_diff_resized_adder)
	$(call eco_diff_fails,eco_diff_resized_adder,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_resized_adder.odb,$(ECO_DIFF_ALLOWANCE),^FAIL +instance +resized +other)
	$(call eco_diff_case,eco_diff_moved_register)
	$(call eco_diff_fails,eco_diff_moved_register,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_moved_register.odb,$(ECO_DIFF_ALLOWANCE),^FAIL +instance +moved +other)
	$(call eco_diff_case,eco_diff_rewired_sum)
	$(call eco_diff_fails,eco_diff_rewired_sum,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_rewired_sum.odb,$(ECO_DIFF_ALLOWANCE),^FAIL +net +rewired +other +column_sum)
	$(call eco_diff_case,eco_diff_spare_wrong_net)
	$(call eco_diff_fails,eco_diff_spare_wrong_net,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_spare_wrong_net.odb,$(ECO_DIFF_ALLOWANCE),^FAIL +net +rewired +other .*spare_0_XOR2x1_0/B)
	$(call eco_diff_case,eco_diff_other_outline)
	$(call eco_diff_fails,eco_diff_other_outline,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_other_outline.odb,$(ECO_DIFF_ALLOWANCE),^FAIL: outline: die)
	$(call eco_diff_case,eco_diff_other_top)
	$(call eco_diff_fails,eco_diff_other_top,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_other_top.odb,$(ECO_DIFF_ALLOWANCE),^FAIL: top cell)
	$(call eco_diff_case,eco_diff_truncated)
	$(call eco_diff_fails,eco_diff_truncated,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_truncated.odb,$(ECO_DIFF_ALLOWANCE),^FAIL: the ECO diff stopped without a verdict)

	$(call eco_diff_fails,eco_diff_same,$(FROZEN_ODB),$(FROZEN_ODB),$(ECO_DIFF_ALLOWANCE),^FAIL: no instance or net differs)
	$(call eco_diff_fails,eco_diff_no_frozen,$(ECO_DIFF_CASES)/missing.odb,$(ECO_DIFF_CASES)/eco_diff_spare_fold.odb,$(ECO_DIFF_ALLOWANCE),^FAIL: cannot read the frozen database)
	$(call eco_diff_fails,eco_diff_no_eco,$(FROZEN_ODB),$(ECO_DIFF_CASES)/missing.odb,$(ECO_DIFF_ALLOWANCE),^FAIL: cannot read the ECO database)
	$(call eco_diff_fails,eco_diff_no_allowance,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_spare_fold.odb,$(ECO_DIFF_CASES)/missing.toml,^FAIL: cannot read the allowance)
	$(call eco_diff_fails,eco_diff_stale_names,$(FROZEN_ODB),$(ECO_DIFF_CASES)/eco_diff_spare_fold.odb,$(ROOT)/tests/cases/eco_diff_stale_names.toml,^FAIL: index logic: no row pin)
	@echo "pass: the ECO diff passed the spare fold and failed every bad case"
