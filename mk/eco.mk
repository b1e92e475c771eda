# ----------------------------------------------------------------------------
# eco.mk
# Aliasing-fix ECO sources, directed bench and sign-off runs
# ----------------------------------------------------------------------------
# The frozen rtl/, model/ and tb/ stay as they are. The ECO works on a copy
# under build/eco with the patches of eco/ applied, and sign-off reads that
# copy through file lists rewritten from designs/. The copy is taken from the
# checkout as it stands, or from the commit named by ECO_BASE (for example
# ECO_BASE=9196916), and the unpatched files are kept beside it in base/.
ECO_BASE     ?=
ECO_DIR      ?= build/eco
ECO_WORK     := $(ROOT)/$(ECO_DIR)
ECO_PATCHES  ?= $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED   := rtl model tb
ECO_DESIGNS  := bpu_slice bpu
ECO_DIRECTED := $(ROOT)/eco/directed.sh
ECO_CASES    := $(sort $(wildcard $(ROOT)/tests/cases/eco_directed_*.env))
ECO_SIGNOFF  := lock,design,bench,coverage,mutants
ECO_STAMP     = $(ECO_WORK)/sources.stamp
ECO_ORIGIN    = $(or $(ECO_BASE),checkout)
ECO_INPUTS    = $(ECO_PATCHES) $(addprefix $(ROOT)/designs/,$(addsuffix .json,$(ECO_DESIGNS))) \
                $(wildcard $(addprefix $(ROOT)/,$(addsuffix /*.sv,$(ECO_COPIED)) tb/*/*.sv)) \
                $(if $(filter-out $(ECO_ORIGIN),$(shell cat $(ECO_STAMP) 2> /dev/null)),eco-origin)

.PHONY: eco-sources eco-origin eco-directed eco-xcheck eco-signoff-slice eco-signoff-top eco-signoff
.PHONY: test-eco-sources test-eco-directed

# ============================================================================
# Patched copy
# ============================================================================
# Built in a staging folder and moved into place only when every patch
# applies without fuzz, so that a stale patch never leaves a half-changed copy
# behind. The old copy is removed first for the same reason. The copy is
# remade only when a patch or a copied file is newer than the stamp, or the
# origin has changed, so that a second target does not pull it away from a
# sign-off run.
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_INPUTS)
	@[ -n "$(ECO_PATCHES)" ] || { echo "FAIL: no patch in eco/"; exit 1; }
	@rm -f $@
	@rm -rf $(ECO_WORK)/staging $(addprefix $(ECO_WORK)/,$(ECO_COPIED) designs base)
	@mkdir -p $(ECO_WORK)/staging/base $(ECO_WORK)/staging/designs
	@if [ -n "$(ECO_BASE)" ]; then \
	  git -C $(ROOT) archive --format=tar -o $(ECO_WORK)/staging/base.tar $(ECO_BASE) $(ECO_COPIED) designs && \
	    tar -xf $(ECO_WORK)/staging/base.tar -C $(ECO_WORK)/staging/base && rm $(ECO_WORK)/staging/base.tar || \
	    { echo "FAIL: cannot read $(ECO_COPIED) and designs at $(ECO_BASE)"; exit 1; }; \
	else \
	  cp -r $(addprefix $(ROOT)/,$(ECO_COPIED) designs) $(ECO_WORK)/staging/base/ || exit 1; \
	fi
	@cp -r $(addprefix $(ECO_WORK)/staging/base/,$(ECO_COPIED)) $(ECO_WORK)/staging/
	@for patch in $(ECO_PATCHES); do \
	  if ! patch -d $(ECO_WORK)/staging -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
	       -r - < $$patch > $(ECO_WORK)/staging/patch.log 2>&1; then \
	    cat $(ECO_WORK)/staging/patch.log; \
	    echo "FAIL: $$(basename $$patch) does not apply to the $(ECO_ORIGIN) sources"; exit 1; \
	  fi; \
	  echo "eco: $$(basename $$patch) applied"; \
	done
	@for design in $(ECO_DESIGNS); do \
	  sed -e 's#"rtl/#"$(ECO_DIR)/rtl/#g' -e 's#"model/#"$(ECO_DIR)/model/#g' -e 's#"tb/#"$(ECO_DIR)/tb/#g' \
	    $(ECO_WORK)/staging/base/designs/$$design.json > $(ECO_WORK)/staging/designs/$$design.json || exit 1; \
	done
	@cd $(ECO_WORK)/staging && mv $(ECO_COPIED) designs base $(ECO_WORK)/ && rm -rf $(ECO_WORK)/staging
	@cd $(ROOT) && for design in $(ECO_DESIGNS); do \
	  python3 -c 'import json, os, sys; \
	    design = json.load(open(sys.argv[1])); \
	    names = design["files"] + design["bench"]["files"] + [design["model"]]; \
	    missing = [name for name in names if not os.path.isfile(name)]; \
	    sys.exit("FAIL: missing from the ECO copy: " + " ".join(missing) if missing else 0)' \
	    $(ECO_DIR)/designs/$$design.json || exit 1; \
	done
	@echo $(ECO_ORIGIN) > $@
	@echo "eco: patched copy of the $(ECO_ORIGIN) sources and file lists in $(ECO_DIR)"

# ============================================================================
# Directed bench
# ============================================================================
# Histories that differ in one taken bit, on the unpatched RTL with the
# model's fold off and on the ECO RTL with it on
ECO_LIST = --list $(ECO_DIR)/base/designs/bpu_slice.json

eco-directed: eco-sources
	$(ECO_DIRECTED) --name frozen $(ECO_LIST) --rtl $(ECO_DIR)/base/rtl --fold 0 --out $(ECO_WORK)/directed/frozen
	$(ECO_DIRECTED) --name eco $(ECO_LIST) --rtl $(ECO_DIR)/rtl --fold 1 --out $(ECO_WORK)/directed/eco

# Each tests/cases/eco_directed_*.env names the RTL (frozen for the unpatched
# copy, eco, or either with ECO_CASE_PATCH applied), the fold the bench expects and, in ECO_EXPECT, the
# line the bench must fail with.
test-eco-directed: eco-sources
	@cd $(ROOT); [ -n "$(ECO_CASES)" ] || { echo "FAIL: no eco_directed case in tests/cases"; exit 1; }; \
	for case in $(ECO_CASES); do \
	  name=$$(basename $$case .env); out=$(ECO_WORK)/cases/$$name; \
	  unset ECO_CASE_SOURCE ECO_CASE_PATCH ECO_CASE_FOLD ECO_EXPECT; . $$case; \
	  rm -rf $$out; mkdir -p $$out; \
	  case "$$ECO_CASE_SOURCE" in \
	    frozen) rtl=$(ECO_DIR)/base/rtl ;; \
	    eco)    rtl=$(ECO_DIR)/rtl ;; \
	    *)      echo "FAIL: $$name names no RTL (ECO_CASE_SOURCE)"; exit 1 ;; \
	  esac; \
	  if [ -n "$${ECO_CASE_PATCH:-}" ]; then \
	    mkdir -p $$out/source && cp -r $$rtl $$out/source/rtl && \
	    patch -d $$out/source -p1 --fuzz=0 --batch -r - < $$ECO_CASE_PATCH > $$out/patch.log 2>&1 || \
	      { echo "FAIL: $$ECO_CASE_PATCH does not apply to $$rtl"; exit 1; }; \
	    rtl=$$out/source/rtl; \
	  fi; \
	  if $(ECO_DIRECTED) --name $$name $(ECO_LIST) --rtl $$rtl --fold $$ECO_CASE_FOLD --out $$out/bench > $$out/verdict.log 2>&1; then \
	    echo "FAIL: the directed bench passed $$name"; exit 1; fi; \
	  if ! grep -Eq "$$ECO_EXPECT" $$out/bench/run.log; then \
	    cat $$out/verdict.log; echo "FAIL: $$name failed without the line $$ECO_EXPECT"; exit 1; fi; \
	  echo "pass: $$name fails, $$(grep -Em 1 "$$ECO_EXPECT" $$out/bench/run.log)"; \
	done; \
	echo "pass: the directed bench failed every bad case"

# The patch step must stop on a patch whose context has moved
test-eco-sources:
	@rm -rf $(ECO_WORK)/cases/stale
	@mkdir -p $(ECO_WORK)/cases
	@if $(MAKE) --no-print-directory eco-sources ECO_DIR=$(ECO_DIR)/cases/stale \
	      ECO_PATCHES="$(ROOT)/eco/bpu_model.patch $(ROOT)/tests/cases/eco_stale.patch" \
	      > $(ECO_WORK)/cases/stale.log 2>&1; then \
	  echo "FAIL: the ECO copy was made with a stale patch"; exit 1; fi
	@grep -q "^FAIL: eco_stale.patch does not apply" $(ECO_WORK)/cases/stale.log || \
	  { cat $(ECO_WORK)/cases/stale.log; echo "FAIL: the stale patch stopped the copy, but not at the patch step"; exit 1; }
	@[ ! -e $(ECO_WORK)/cases/stale/rtl ] || { echo "FAIL: a half-patched copy was left in $(ECO_WORK)/cases/stale"; exit 1; }
	@echo "pass: eco_stale.patch stops the ECO copy and leaves none behind"

# ============================================================================
# Four-state check
# ============================================================================
eco-xcheck: eco-sources
	$(ROOT)/scripts/xcheck.sh --replace $(ECO_WORK)/rtl/bpu_slice_position.sv --out $(ECO_WORK)/xcheck

# ============================================================================
# Sign-off on the ECO sources
# ============================================================================
# Sources, bench, coverage and mutants only. The layout checks and [frozen]
# wait for the ECO layout. Two threads, beside the other work.
eco-signoff-slice: eco-sources
	cd $(ROOT) && signoff run eco/bpu_slice.eco.toml --only $(ECO_SIGNOFF) -j 2 --out $(ECO_DIR)/so_bpu_slice

eco-signoff-top: eco-sources
	cd $(ROOT) && signoff run eco/bpu.eco.toml --only $(ECO_SIGNOFF) -j 2 --out $(ECO_DIR)/so_bpu

eco-signoff: eco-signoff-slice eco-signoff-top
