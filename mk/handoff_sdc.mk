# ----------------------------------------------------------------------------
# handoff_sdc.mk
# Delivered SDC of each level, mode and corner, and its check
# ----------------------------------------------------------------------------
# The views targets write the delivered SDC from the final database, one
# session a mode and corner (flow/scripts/write_handoff_sdc.tcl), and the
# check loads each in a plain sta session from its views folder
# (scripts/check_handoff_sdc.tcl). The flow and sign-off read the mode
# files in constraints/.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

# The run and commit that the headers name. make signoff sets SIGNOFF_RUN.
HANDOFF_COMMIT := $(shell git -C $(ROOT) rev-parse --short HEAD 2> /dev/null || echo none)$(shell \
                    git -C $(ROOT) diff --quiet HEAD -- 2> /dev/null || echo ' with uncommitted changes')
HANDOFF_RUN    ?= $(or $(SIGNOFF_RUN),make $(or $(MAKECMDGOALS),default) in $(realpath $(ROOT)/build))

# $(1) ORFS call with its flow variant, $(2) mode files without the mode
# and suffix, $(3) views folder, $(4) design
define handoff_sdc_write
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
	$(1) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_handoff_sdc.tcl RUN_LOG_NAME_STEM=6_sdc_$(mode)_$(corner) \
	  CORNERS=$(corner) HANDOFF_MODE=$(mode) HANDOFF_MODE_SDC=$(2).$(mode).sdc \
	  HANDOFF_SDC=$(3)/$(4).$(mode).$(corner).sdc HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_COMMIT='$(HANDOFF_COMMIT)'))
endef

# ============================================================================
# Check
# ============================================================================
HANDOFF_WORK    := $(ROOT)/build/handoff_sdc
HANDOFF_TIMEOUT := 1800
HANDOFF_KIT     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_REGFILE := $(HANDOFF_KIT)/fakeregfile_128x64.lib $(HANDOFF_KIT)/fakeregfile_64x64.lib

# The kit's cell Liberty of a corner, as the platform lists it
handoff_kit_libs = $$($(SLICE_ORFS) print-$(1)_NLDM_LIB_FILES | sed -n 's/^$(1)_NLDM_LIB_FILES: //p') $(HANDOFF_REGFILE)
HANDOFF_KIT_slow    = $(call handoff_kit_libs,WC)
HANDOFF_KIT_typical = $(call handoff_kit_libs,TC)
HANDOFF_KIT_fast    = $(call handoff_kit_libs,BC)

# The views folders of both levels, frozen and ECO; the top's holds the
# slice's Liberty views that it was built on
HANDOFF_SETS = bpu_slice:$(SLICE_VIEWS) bpu:$(TOP_HANDOFF) \
               bpu_slice:$(ECO_SLICE_VIEWS) bpu:$(ECO_TOP_VIEWS)
handoff_view_libs = $(if $(filter bpu,$(1)),bpu_slice_$(2).lib,none)

# $(1) design, $(2) views folder, $(3) mode, $(4) corner, $(5) log. Leaves
# status at 0 only for a run that ended with no FAIL line; a run that stops
# without a verdict of its own gets one.
handoff_check = HANDOFF_VIEWS=$(2) HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
                HANDOFF_KIT_LIBS="$(HANDOFF_KIT_$(4))" HANDOFF_VIEW_LIBS='$(call handoff_view_libs,$(1),$(4))' \
                timeout $(HANDOFF_TIMEOUT) sta -no_splash -threads 2 -exit $(ROOT)/scripts/check_handoff_sdc.tcl \
                  > $(5) 2>&1; status=$$?; \
                if [ $$status -ne 0 ] && ! grep -q '^FAIL  ' $(5); then \
                  echo "FAIL  handoff-sdc $(1) $(3) $(4): sta stopped with status $$status" >> $(5); \
                fi; \
                if grep -q '^FAIL  ' $(5) || ! grep -q '^PASS  handoff-sdc .* slacks:' $(5); then status=1; fi

.PHONY: check-handoff-sdc test-check-handoff-sdc

# Every level, variant, mode and corner; HANDOFF_SETS can name fewer
check-handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	$(foreach set,$(HANDOFF_SETS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  log=$(HANDOFF_WORK)/$(word 1,$(subst :, ,$(set)))_$(notdir $(word 2,$(subst :, ,$(set))))_$(mode)_$(corner).log; \
	  $(call handoff_check,$(word 1,$(subst :, ,$(set))),$(word 2,$(subst :, ,$(set))),$(mode),$(corner),$$log); \
	  grep -E '^(PASS|FAIL)  ' $$log; [ $$status -eq 0 ] || failed=1;))) \
	if [ -n "$${failed:-}" ]; then echo "FAIL: a delivered SDC does not stand alone"; exit 1; fi; \
	echo "pass: every delivered SDC loads alone and gives the level's own port slacks"

# ============================================================================
# Bad cases
# ============================================================================
# Each case is a copy of the slice's views folder (links to its files) with
# one delivered SDC changed: one that sources the sign-off tool's helper,
# one whose first clock arrival is 5 ps later, and a shift file without the
# case analysis that holds the clock gates' SE at 0, which leaves the gated
# registers and the ports that reach them untimed, and a func file that
# cuts the hold check of one input port that the level's own timing times,
# which the exemption of a cut that the mode file makes must not pass. The
# check must fail each on its item, and pass the unchanged files.
HANDOFF_CASE_VIEWS  ?= $(SLICE_VIEWS)
HANDOFF_CASE_CORNER := fast
handoff_case_sdc     = bpu_slice.$(1).$(HANDOFF_CASE_CORNER).sdc

# $(1) case, $(2) edit of the SDC (a command reading the file on stdin), $(3) mode
define handoff_case
	@rm -rf $(HANDOFF_WORK)/cases/$(1) && mkdir -p $(HANDOFF_WORK)/cases/$(1)
	@for file in $(HANDOFF_CASE_VIEWS)/*; do ln -s $$file $(HANDOFF_WORK)/cases/$(1)/; done
	@rm $(HANDOFF_WORK)/cases/$(1)/$(call handoff_case_sdc,$(3))
	@$(2) < $(HANDOFF_CASE_VIEWS)/$(call handoff_case_sdc,$(3)) > $(HANDOFF_WORK)/cases/$(1)/$(call handoff_case_sdc,$(3))
	@! cmp -s $(HANDOFF_CASE_VIEWS)/$(call handoff_case_sdc,$(3)) $(HANDOFF_WORK)/cases/$(1)/$(call handoff_case_sdc,$(3)) || \
	  { echo "FAIL: the case $(1) left the SDC as it was"; exit 1; }
endef

# $(1) case, $(2) item that must fail, $(3) mode
define handoff_case_fails
	@$(call handoff_check,bpu_slice,$(HANDOFF_WORK)/cases/$(1),$(3),$(HANDOFF_CASE_CORNER),$(HANDOFF_WORK)/cases/$(1).log); \
	if [ $$status -eq 0 ]; then echo "FAIL: the check passed $(1)"; exit 1; fi
	@grep -m 1 "^FAIL  handoff-sdc .* $(2):" $(HANDOFF_WORK)/cases/$(1).log | sed 's/^FAIL  /pass: $(1) fails, /' | grep . || \
	  { cat $(HANDOFF_WORK)/cases/$(1).log; echo "FAIL: $(1) failed, but not on $(2)"; exit 1; }
endef

# $(1) mode
define handoff_unchanged
	@$(call handoff_check,bpu_slice,$(HANDOFF_CASE_VIEWS),$(1),$(HANDOFF_CASE_CORNER),$(HANDOFF_WORK)/cases/unchanged_$(1).log); \
	if [ $$status -ne 0 ]; then cat $(HANDOFF_WORK)/cases/unchanged_$(1).log; \
	  echo "FAIL: the unchanged $(call handoff_case_sdc,$(1)) does not pass, so the cases prove nothing"; exit 1; fi
	@grep '^PASS  handoff-sdc .* slacks:' $(HANDOFF_WORK)/cases/unchanged_$(1).log | sed 's/^PASS  /pass: unchanged file passes, /'
endef

test-check-handoff-sdc:
	@mkdir -p $(HANDOFF_WORK)/cases
	$(call handoff_unchanged,func)
	$(call handoff_unchanged,shift)
	$(call handoff_case,sources_helper,sed '/^set_units/a source /opt/signoff/sdc.tcl',func)
	$(call handoff_case_fails,sources_helper,text,func)
	$(call handoff_case,arrival_moved,awk -f $(ROOT)/tests/cases/handoff_sdc_arrival.awk,func)
	$(call handoff_case_fails,arrival_moved,slacks,func)
	$(call handoff_case,gates_closed,sed '/^set_case_analysis 0 .*\/SE[}]*\]/d',shift)
	$(call handoff_case_fails,gates_closed,unconstrained,shift)
	$(call handoff_case,hold_cut,sed '$$a set_false_path -hold -from [get_ports {blk_hash[0]}]',func)
	$(call handoff_case_fails,hold_cut,unconstrained,func)
	@echo "pass: the delivered-SDC check failed the four bad cases"
