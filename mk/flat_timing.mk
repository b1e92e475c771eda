# ----------------------------------------------------------------------------
# flat_timing.mk
# Flat timing of the top with its slices
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================
# The stage names the results of both levels. Before the routed results
# exist, a placed stage gives a development run: the netlists are written
# from the databases, clocks stay ideal before the tree and no SPEF is read,
# so the parasitics check fails and the rest runs.
FLAT_STAGE       ?= 6_final
FLAT_TOP_STAGE   ?= $(FLAT_STAGE)
FLAT_SLICE_STAGE ?= $(FLAT_STAGE)

FLAT_WORK := $(ROOT)/build/flat
FLAT_OUT  := $(FLAT_WORK)/$(FLAT_TOP_STAGE)$(if $(filter-out $(FLAT_TOP_STAGE),$(FLAT_SLICE_STAGE)),+$(FLAT_SLICE_STAGE))

flat_final = $(filter 6_final,$(1))

FLAT_TOP_NETLIST   ?= $(if $(call flat_final,$(FLAT_TOP_STAGE)),$(TOP_FINAL)/6_final.v,$(FLAT_OUT)/bpu.v)
FLAT_SLICE_NETLIST ?= $(if $(call flat_final,$(FLAT_SLICE_STAGE)),$(SLICE_FINAL)/6_final.v,$(FLAT_OUT)/bpu_slice.v)
FLAT_TOP_SPEF      ?= $(if $(call flat_final,$(FLAT_TOP_STAGE)),$(TOP_FINAL)/6_final.spef,none)
FLAT_SLICE_SPEF    ?= $(if $(call flat_final,$(FLAT_SLICE_STAGE)),$(SLICE_FINAL)/6_final.spef,none)
FLAT_IDEAL_CLOCKS  ?= $(if $(filter 1_% 2_% 3_%,$(FLAT_TOP_STAGE)),1,0)
FLAT_PATH_COUNT    ?= 10

FLAT_SESSIONS := slow:func slow:shift fast:func fast:shift
FLAT_TIMEOUT  := 3600

# ============================================================================
# Netlists of a development run
# ============================================================================
# Physical-only cells have no Liberty, so they are left out as ORFS leaves
# them out of 6_final.v
FLAT_PHYSICAL := TAPCELL* FILLER* DECAP*

$(FLAT_OUT)/bpu.v: $(call top_db,$(FLAT_TOP_STAGE).odb)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $< '$(FLAT_PHYSICAL)' $@ | \
	  openroad -no_splash -no_init -threads 2 -exit

$(FLAT_OUT)/bpu_slice.v: $(call slice_db,$(FLAT_SLICE_STAGE).odb)
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $< '$(FLAT_PHYSICAL)' $@ | \
	  openroad -no_splash -no_init -threads 2 -exit

# ============================================================================
# Sessions
# ============================================================================
# One sta session for each corner and mode, run in turn on two threads. A
# session that stops without a verdict of its own gets a FAIL line here.
# Input files set in the shell, as a bad case sets them, win over the make
# variables. Arguments: corner, mode, SDC, report stem, summary file
flat_session = \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) \
  FLAT_TOP_NETLIST=$${FLAT_TOP_NETLIST:-$(FLAT_TOP_NETLIST)} \
  FLAT_SLICE_NETLIST=$${FLAT_SLICE_NETLIST:-$(FLAT_SLICE_NETLIST)} \
  FLAT_TOP_SPEF=$${FLAT_TOP_SPEF:-$(FLAT_TOP_SPEF)} \
  FLAT_SLICE_SPEF=$${FLAT_SLICE_SPEF:-$(FLAT_SLICE_SPEF)} \
  FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) FLAT_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
  FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) FLAT_REPORT=$(4).rpt FLAT_SUMMARY=$(5) \
  timeout $(FLAT_TIMEOUT) sta -no_splash -threads 2 -exit $(ROOT)/scripts/flat_timing.tcl \
    > $(4).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)  ' $(4).log; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL  ' $(4).log; then \
    echo "FAIL  flat $(1) $(2): sta stopped with status $$status, see $(4).log" | tee -a $(5); \
  fi; \
  [ $$status -eq 0 ]

.PHONY: flat-timing test-flat-timing

# Only the netlists of a development run are made here. A missing routed
# netlist is left to the script, which fails on it.
FLAT_WRITTEN = $(filter $(FLAT_OUT)/%,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST))

flat-timing: $(FLAT_WRITTEN)
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/sessions.txt
	@cd $(ROOT); failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  $(call flat_session,$$corner,$$mode,constraints/bpu.$$mode.sdc,$(FLAT_OUT)/$${corner}_$$mode,$(FLAT_OUT)/sessions.txt) \
	    || failed=1; \
	done; \
	{ printf '%-6s %-6s %-6s %-10s %10s %12s %8s\n' corner mode check group "WNS (ps)" "TNS (ps)" failing; \
	  grep -Ev '^(PASS|FAIL)  ' $(FLAT_OUT)/sessions.txt; echo; \
	  grep -E '^(PASS|FAIL)  ' $(FLAT_OUT)/sessions.txt; } > $(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$failed

# ============================================================================
# Bad cases
# ============================================================================
# Each tests/cases/flat_timing_*.env changes some inputs of the slow func
# session and names in FLAT_EXPECT the FAIL line it must give
test-flat-timing: $(FLAT_WRITTEN)
	mkdir -p $(FLAT_WORK)/cases
	@cd $(ROOT); \
	for case in tests/cases/flat_timing_*.env; do \
	  name=$$(basename $$case .env); out=$(FLAT_WORK)/cases/$$name; \
	  rm -f $$out.txt; \
	  if ( set -a; . ./$$case; $(call flat_session,slow,func,$${FLAT_SDC:-constraints/bpu.func.sdc},$$out,$$out.txt) ); then \
	    echo "FAIL: flat timing passed $$name"; exit 1; \
	  fi; \
	  expect=$$(set -a; . ./$$case; echo "$$FLAT_EXPECT"); \
	  if ! grep -Eq "$$expect" $$out.log; then \
	    echo "FAIL: flat timing failed $$name without the line $$expect"; exit 1; \
	  fi; \
	  echo "pass: $$name failed as expected"; \
	done
	echo "pass: flat timing failed every bad case"
