# ----------------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the slice and the top
# ----------------------------------------------------------------------------
# STAGE names the database of both levels, 6_final by default. SLICE_STAGE
# can give the slice's own, for a top whose slices are still black boxes.
SCAN_WORK          := $(ROOT)/build/scan
SCAN_STAGE          = $(or $(STAGE),6_final)
SCAN_SLICE_STAGE    = $(or $(SLICE_STAGE),$(SCAN_STAGE))
SCAN_SLICE_CHAINS  := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(SLICE_CONFIG))
SCAN_TOP_CHAINS    := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(TOP_CONFIG))
SCAN_BLOCK_FLOPS   := $(shell sed -n 's/^export SCAN_BLOCK_FLOPS *= *//p' $(TOP_CONFIG))
SCAN_BALANCE       := 0.10

SCAN_SHIFT = python3 $(ROOT)/scripts/scan_shift.py \
               --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
               --models $(ROOT)/macros/fakeregfile_128x64.sv $(ROOT)/macros/fakeregfile_64x64.sv \
               --chains bpu_slice '$(SCAN_SLICE_CHAINS)' --balance $(SCAN_BALANCE)
SCAN_TOP   = --top bpu --chains bpu '$(SCAN_TOP_CHAINS)' \
             $(if $(SCAN_BLOCK_FLOPS),--block-flops $(SCAN_BLOCK_FLOPS))

.PHONY: scan-shift-slice scan-shift-top test-scan-shift test-scan-shift-slice test-scan-shift-top

scan-shift-slice:
	$(SCAN_SHIFT) --top bpu_slice --design $(call slice_db,$(SCAN_STAGE).odb) \
	  --work $(SCAN_WORK)/bpu_slice

scan-shift-top:
	$(SCAN_SHIFT) $(SCAN_TOP) \
	  --design $(call top_db,$(SCAN_STAGE).odb) --design $(call slice_db,$(SCAN_SLICE_STAGE).odb) \
	  --work $(SCAN_WORK)/bpu

# ============================================================================
# Bad cases
# ============================================================================
# Each bad case is a copy of a netlist that a good run wrote. The check must
# fail on it, and the simulation or the balance itself must catch it, not only
# the trace. Arguments: case, good netlist, the check's other arguments, and
# the FAIL line that the case must bring.
define scan_case
	mkdir -p $(SCAN_WORK)/cases
	python3 $(ROOT)/tests/cases/scan_bad_netlist.py $(1) $(2) $(SCAN_WORK)/cases/$(1).v
	if $(SCAN_SHIFT) --design $(SCAN_WORK)/cases/$(1).v $(3) --work $(SCAN_WORK)/cases/$(1) \
	     > $(SCAN_WORK)/cases/$(1).log; then \
	  echo "FAIL: the scan shift check passed the $(1) case"; exit 1; fi
	grep '^FAIL' $(SCAN_WORK)/cases/$(1).log
	grep -q '^FAIL: $(4)' $(SCAN_WORK)/cases/$(1).log || \
	  { echo "FAIL: the scan shift check missed the $(1) case"; exit 1; }
endef

SCAN_SLICE_NETLIST = $(SCAN_WORK)/bpu_slice/level_$(SCAN_STAGE).v
SCAN_TOP_NETLIST   = $(SCAN_WORK)/bpu/level_$(SCAN_STAGE).v
SCAN_TOP_BLOCK     = --design $(SCAN_WORK)/bpu/block_$(SCAN_SLICE_STAGE).v

test-scan-shift-slice: scan-shift-slice
	$(call scan_case,swap,$(SCAN_SLICE_NETLIST),--top bpu_slice,chain [0-9]* shift)
	$(call scan_case,cut,$(SCAN_SLICE_NETLIST),--top bpu_slice,chain [0-9]* shift)
	$(call scan_case,move,$(SCAN_SLICE_NETLIST),--top bpu_slice,balance of clk)
	@echo "pass: the scan shift check failed every bad case of the slice"

test-scan-shift-top: scan-shift-top
	$(call scan_case,bypass,$(SCAN_TOP_NETLIST),$(SCAN_TOP) $(SCAN_TOP_BLOCK),chain 0 shift)
	$(call scan_case,cross,$(SCAN_TOP_NETLIST),$(SCAN_TOP) $(SCAN_TOP_BLOCK),chain 0 shift)
	@echo "pass: the scan shift check failed every bad case of the top"

test-scan-shift: test-scan-shift-slice test-scan-shift-top
