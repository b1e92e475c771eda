# ----------------------------------------------------------------------------
# verification.mk
# Coverage runs and the four-state check
# ----------------------------------------------------------------------------
VER_WORK     := $(ROOT)/build/ver
XCHECK       := $(ROOT)/scripts/xcheck.sh
XCHECK_CASES := $(sort $(wildcard $(ROOT)/tests/cases/xcheck_*.sv))

.PHONY: coverage xcheck test-xcheck reset-split test-reset-split

# ============================================================================
# Coverage
# ============================================================================
coverage:
	cd $(ROOT) && signoff run signoff/bpu.toml --only coverage --out $(VER_WORK)/cov_bpu -j 4
	cd $(ROOT) && signoff run signoff/bpu_slice.toml --only coverage --out $(VER_WORK)/cov_slice -j 4

# ============================================================================
# Four-state check
# ============================================================================
xcheck:
	$(XCHECK) --out $(VER_WORK)/xcheck

# The design itself must pass, or the cases prove nothing. Each case must
# then fail on an unknown output, not on a build error.
test-xcheck: xcheck
	@[ -n "$(XCHECK_CASES)" ] || { echo "FAIL: no xcheck case in tests/cases"; exit 1; }
	@for case in $(XCHECK_CASES); do \
	  name=$$(basename $$case .sv); \
	  if $(XCHECK) --replace $$case --out $(VER_WORK)/$$name > $(VER_WORK)/$$name.log 2>&1; then \
	    echo "FAIL: xcheck passed $$name"; exit 1; fi; \
	  grep -m 1 "is unknown" $(VER_WORK)/$$name.log | sed "s/^XCHECK FAIL /pass: $$name fails at /" | grep . || \
	    { echo "FAIL: $$name failed, but not on an unknown output, see $(VER_WORK)/$$name.log"; exit 1; }; \
	done

# ============================================================================
# hresetn falling at an hclk edge
# ============================================================================
RESET_SPLIT := $(ROOT)/scripts/reset_split.sh

reset-split:
	$(RESET_SPLIT) --out $(VER_WORK)/reset_split

# The design must pass, and the slave whose hold gate follows the state
# register must fail on a wrong THRESHOLD, not on a build error
test-reset-split: reset-split
	@if $(RESET_SPLIT) --slave $(ROOT)/tests/cases/reset_split_state_gate.sv \
	     --out $(VER_WORK)/reset_split_state_gate > $(VER_WORK)/reset_split_state_gate.log 2>&1; then \
	  echo "FAIL: reset-split passed reset_split_state_gate"; exit 1; fi
	@grep -m 1 "^SPLIT FAIL: edge" $(VER_WORK)/reset_split_state_gate.log \
	  | sed "s/^SPLIT FAIL: /pass: reset_split_state_gate fails at /" | grep . || \
	  { echo "FAIL: reset_split_state_gate failed, but not on THRESHOLD, see $(VER_WORK)/reset_split_state_gate.log"; exit 1; }

# ============================================================================
# Hold buffers by class
# ============================================================================
# The hold buffers of a level's database (HOLD_STAGE, default the tree
# stage) counted by the endpoint that they serve (flow/scripts/hold_classes.tcl)
HOLD_STAGE ?= 4_cts.odb
.PHONY: hold-classes-slice hold-classes-top
hold-classes-slice:
	$(call SLICE_RUN,hold_classes,hold_classes) CORNERS=slow HOLD_SLICE_MASTER=bpu_slice \
	  HOLD_ODB=$(call slice_db,$(HOLD_STAGE))
hold-classes-top:
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes \
	  CORNERS=slow HOLD_SLICE_MASTER=bpu_slice HOLD_ODB=$(call top_db,$(HOLD_STAGE))
