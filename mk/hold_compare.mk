# ----------------------------------------------------------------------------
# hold_compare.mk
# The flow's hold timing against sign-off's on the same top database
# ----------------------------------------------------------------------------
# Sign-off's side times the final top with the SPEF that a sign-off run
# extracted, one session a mode and corner, and must read the run's hold
# figures; the flow's side times the same database as the repair stage does.
# scripts/hold_compare.py then sets them side by side over sign-off's worst
# COMPARE_COUNT endpoints of each mode and corner. The repair stage's hold
# margin is set from the table (Makefile, TOP_REPAIR_HOLD_MARGIN).
COMPARE_RUN   ?= $(ROOT)/build/signoff/bpu
COMPARE_ODB   ?= $(TOP_FINAL)/6_final.odb
COMPARE_SPEF  ?= $(TOP_FINAL)/6_final.spef
COMPARE_COUNT ?= 200
COMPARE_LABEL ?= the final top
COMPARE_WORK  ?= $(ROOT)/build/hold_compare
COMPARE_ORFS   = $(TOP_ORFS) NUM_CORES=2 WORK_HOME=$(COMPARE_WORK)

# $(1) side, $(2) corners, $(3) SPEF, $(4) SDC, $(5) output, $(6) log stem
compare_run = $(COMPARE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/hold_compare.tcl RUN_LOG_NAME_STEM=$(6) \
                CORNERS='$(2)' COMPARE_SIDE=$(1) COMPARE_ODB=$(COMPARE_ODB) COMPARE_SPEF=$(3) \
                COMPARE_SDC=$(4) COMPARE_OUT=$(5) COMPARE_COUNT=$(COMPARE_COUNT) > /dev/null 2>&1

COMPARE_MODES   := func shift
COMPARE_CORNERS := slow typical fast
compare_list     = $(COMPARE_WORK)/signoff_$(1)_$(2).txt

.PHONY: top-hold-compare
top-hold-compare:
	@test -f $(COMPARE_RUN)/report.json || { echo "FAIL: hold compare: no sign-off run in $(COMPARE_RUN)"; exit 1; }
	@mkdir -p $(COMPARE_WORK)
	@rm -f $(COMPARE_WORK)/*.txt
	@status=0; pids=; \
	$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS), \
	  ( $(call compare_run,signoff,$(corner),$(COMPARE_RUN)/parasitics/$(corner).spef,$(ROOT)/constraints/bpu.$(mode).sdc,$(call compare_list,$(mode),$(corner)),signoff_$(mode)_$(corner)) ) & pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { echo "FAIL: hold compare: a sign-off side session stopped (logs in $(COMPARE_WORK)/logs)"; exit 1; }
	@( $(call compare_run,flow,slow fast,$(COMPARE_SPEF),$(ROOT)/constraints/bpu.func.sdc,$(COMPARE_WORK)/flow_ss_ff.txt,flow_ss_ff) \
	    COMPARE_ENDPOINTS='$(foreach mode,$(COMPARE_MODES),slow=$(call compare_list,$(mode),slow) fast=$(call compare_list,$(mode),fast))' ) & p1=$$!; \
	( $(call compare_run,flow,typical,$(COMPARE_SPEF),$(ROOT)/constraints/bpu.func.sdc,$(COMPARE_WORK)/flow_tt.txt,flow_tt) \
	    COMPARE_ENDPOINTS='$(foreach mode,$(COMPARE_MODES),typical=$(call compare_list,$(mode),typical))' ) & p2=$$!; \
	wait $$p1 && wait $$p2 || { echo "FAIL: hold compare: a flow side session stopped (logs in $(COMPARE_WORK)/logs)"; exit 1; }
	python3 $(ROOT)/scripts/hold_compare.py --report $(COMPARE_RUN)/report.json --label '$(COMPARE_LABEL)' \
	  --signoff $(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),$(mode):$(corner):$(call compare_list,$(mode),$(corner)))) \
	  --flow $(COMPARE_WORK)/flow_ss_ff.txt $(COMPARE_WORK)/flow_tt.txt --out $(COMPARE_WORK)/hold_compare.rst
