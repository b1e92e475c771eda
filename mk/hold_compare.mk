# ----------------------------------------------------------------------------
# hold_compare.mk
# The flow's hold timing against sign-off's on the same top database
# ----------------------------------------------------------------------------
# Sign-off's side is a sign-off run's own timing facts: every hold endpoint
# of each mode and corner with its slack (timing/MODE/CORNER/sta.tsv). The
# flow's side times the same final database as the top's repair stage does
# (scripts/hold_compare.tcl): SS and FF in one session, TT in another. The
# table sets them side by side over sign-off's worst COMPARE_COUNT endpoints
# of each mode and corner; the repair stage's hold margin is set from it
# (Makefile, TOP_REPAIR_HOLD_MARGIN). A report, not a check.
COMPARE_RUN   ?= $(ROOT)/build/signoff/bpu
COMPARE_ODB   ?= $(TOP_FINAL)/6_final.odb
COMPARE_SPEF  ?= $(TOP_FINAL)/6_final.spef
COMPARE_COUNT ?= 200
COMPARE_LABEL ?= the final top
COMPARE_WORK  ?= $(ROOT)/build/hold_compare
COMPARE_SDC   ?= $(ROOT)/constraints/bpu.func.sdc
COMPARE_ORFS  ?= $(TOP_ORFS) NUM_CORES=2 WORK_HOME=$(COMPARE_WORK)

COMPARE_MODES   := func shift
COMPARE_CORNERS := slow typical fast
compare_tag      = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
compare_list     = $(COMPARE_WORK)/signoff_$(1)_$(2).txt

# $(1) corners, $(2) output, $(3) log stem
compare_flow = $(COMPARE_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/hold_compare.tcl RUN_LOG_NAME_STEM=$(3) \
                 CORNERS='$(1)' COMPARE_ODB=$(COMPARE_ODB) COMPARE_SPEF=$(COMPARE_SPEF) \
                 COMPARE_SDC=$(COMPARE_SDC) COMPARE_OUT=$(2) \
                 COMPARE_ENDPOINTS='$(foreach corner,$(1),$(foreach mode,$(COMPARE_MODES),$(corner)=$(call compare_list,$(mode),$(corner))))' \
                 > $(COMPARE_WORK)/$(3).out 2>&1

.PHONY: top-hold-compare
top-hold-compare:
	@mkdir -p $(COMPARE_WORK)
	@rm -f $(COMPARE_WORK)/*.txt
	$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS), \
	  python3 $(ROOT)/scripts/hold_compare.py endpoints --count $(COMPARE_COUNT) \
	    --facts $(COMPARE_RUN)/timing/$(mode)/$(call compare_tag,$(corner))/sta.tsv --out $(call compare_list,$(mode),$(corner)) &&)) true
	@( $(call compare_flow,slow fast,$(COMPARE_WORK)/flow_ss_ff.txt,flow_ss_ff) ) & first=$$!; \
	( $(call compare_flow,typical,$(COMPARE_WORK)/flow_tt.txt,flow_tt) ) & second=$$!; \
	wait $$first && wait $$second || { echo "FAIL: hold compare: a flow session stopped (see $(COMPARE_WORK)/*.out)"; exit 1; }
	python3 $(ROOT)/scripts/hold_compare.py table --label '$(COMPARE_LABEL)' \
	  --signoff $(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),$(mode):$(corner):$(call compare_list,$(mode),$(corner)))) \
	  --flow $(COMPARE_WORK)/flow_ss_ff.txt $(COMPARE_WORK)/flow_tt.txt --out $(COMPARE_WORK)/hold_compare.rst
