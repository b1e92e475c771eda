# ----------------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the slice and the top
# ----------------------------------------------------------------------------
# STAGE names the database of both levels, 6_final by default. SLICE_STAGE
# can give the slice's own, for a top whose slices are still black boxes.
SCAN_WORK         := $(ROOT)/build/scan
SCAN_STAGE         = $(or $(STAGE),6_final)
SCAN_SLICE_STAGE   = $(or $(SLICE_STAGE),$(SCAN_STAGE))
SCAN_SLICE_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(SLICE_CONFIG))
SCAN_TOP_CHAINS   := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' $(TOP_CONFIG))

SCAN_SHIFT = python3 $(ROOT)/scripts/scan_shift.py \
               --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
               --models $(ROOT)/macros/fakeregfile_128x64.sv $(ROOT)/macros/fakeregfile_64x64.sv \
               --chains bpu_slice '$(SCAN_SLICE_CHAINS)'

.PHONY: scan-shift-slice scan-shift-top test-scan-shift

scan-shift-slice:
	$(SCAN_SHIFT) --top bpu_slice --design $(SLICE_RESULTS)/$(SCAN_STAGE).odb \
	  --work $(SCAN_WORK)/bpu_slice

scan-shift-top:
	$(SCAN_SHIFT) --top bpu --chains bpu '$(SCAN_TOP_CHAINS)' \
	  --design $(TOP_RESULTS)/$(SCAN_STAGE).odb --design $(SLICE_RESULTS)/$(SCAN_SLICE_STAGE).odb \
	  --work $(SCAN_WORK)/bpu

# Each bad case is a copy of the slice netlist that the good run wrote. The
# simulation itself must catch it, not only the trace.
test-scan-shift: scan-shift-slice
	mkdir -p $(SCAN_WORK)/cases
	for case in swap cut; do \
	  python3 $(ROOT)/tests/cases/scan_bad_netlist.py $$case \
	    $(SCAN_WORK)/bpu_slice/level_$(SCAN_STAGE).v $(SCAN_WORK)/cases/$$case.v || exit 1; \
	  if $(SCAN_SHIFT) --top bpu_slice --design $(SCAN_WORK)/cases/$$case.v \
	       --work $(SCAN_WORK)/cases/$$case > $(SCAN_WORK)/cases/$$case.log; then \
	    echo "FAIL: the scan shift check passed the $$case case"; exit 1; fi; \
	  grep '^FAIL' $(SCAN_WORK)/cases/$$case.log; \
	  if ! grep -q '^FAIL: chain [0-9]* shift' $(SCAN_WORK)/cases/$$case.log; then \
	    echo "FAIL: the shift simulation missed the $$case case"; exit 1; fi; \
	done
	echo "pass: the scan shift check failed every bad case"
