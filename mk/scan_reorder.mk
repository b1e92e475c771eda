# ----------------------------------------------------------------------------
# scan_reorder.mk
# Broken chains that the scan reorder must refuse
# ----------------------------------------------------------------------------
# Each case breaks chain 0 of the slice's tree-stage database and runs the
# reorder, which must stop with the error given. The case none must pass.
REORDER_CASES = none: fork:FLW-1992 cut:FLW-1992 skip:FLW-1996 ideal:FLW-1998
REORDER_ODB   = 4_1_cts.odb

.PHONY: test-scan-reorder
test-scan-reorder:
	@test -f $(SLICE_RESULTS)/$(REORDER_ODB) || { echo "FAIL: no $(SLICE_RESULTS)/$(REORDER_ODB)"; exit 1; }
	@for item in $(REORDER_CASES); do \
	  case=$${item%%:*}; error=$${item#*:}; log=$(SLICE_LOGS)/reorder_$$case.log; \
	  ODB_FILE=$(REORDER_ODB) CASE=$$case $(SLICE_ORFS) RUN_SCRIPT=$(ROOT)/tests/cases/scan_reorder_broken.tcl \
	    RUN_LOG_NAME_STEM=reorder_$$case run > /dev/null 2>&1; status=$$?; \
	  if [ -z "$$error" ]; then \
	    if [ $$status -ne 0 ] || ! grep -q "passed the none case" $$log; then \
	      echo "FAIL: the reorder stopped on the good chains, see $$log"; exit 1; fi; \
	  elif [ $$status -eq 0 ]; then \
	    echo "FAIL: the reorder passed the $$case case"; exit 1; \
	  elif ! grep -q "ERROR $$error" $$log; then \
	    echo "FAIL: the reorder stopped on the $$case case without $$error, see $$log"; exit 1; \
	  else \
	    echo "pass: $$case stopped with $$error"; fi; \
	done
