# ----------------------------------------------------------------------------
# nested_drc.mk
# Top DRC markers on register-file bars inside slices
# ----------------------------------------------------------------------------
NESTED_DRC_RUN        ?= $(ROOT)/build/signoff/bpu
NESTED_DRC_TOP_ODB    ?= $(TOP_FINAL)/6_final.odb
NESTED_DRC_SLICE_ODB  ?= $(SLICE_FINAL)/6_final.odb
NESTED_DRC = NESTED_TOP_ODB=$(NESTED_DRC_TOP_ODB) NESTED_SLICE_ODB=$(NESTED_DRC_SLICE_ODB) \
             NESTED_RULE=M4.W.3 NESTED_LAYER=M4 NESTED_MACROS='fakeregfile_*' NESTED_BLOCK=bpu_slice \
             openroad -no_splash -no_init -threads 1 -exit $(ROOT)/scripts/nested_drc.tcl

.PHONY: check-nested-drc test-check-nested-drc

check-nested-drc:
	@NESTED_VIOLATIONS=$(NESTED_DRC_RUN)/drc/violations.txt $(NESTED_DRC) > $(ROOT)/build/nested_drc.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(ROOT)/build/nested_drc.log || echo "FAIL: nested DRC: no verdict, see build/nested_drc.log"; \
	  grep -q '^PASS' $(ROOT)/build/nested_drc.log && [ $$status -eq 0 ]

# A marker in the spine, on no register file, must fail the check
test-check-nested-drc:
	@if NESTED_VIOLATIONS=$(ROOT)/tests/cases/nested_drc_off_bar.txt $(NESTED_DRC) > $(ROOT)/build/nested_drc_case.log 2>&1; then \
	  echo "FAIL: the nested DRC check passed a marker in the spine"; exit 1; fi
	@grep -q '^FAIL: nested DRC: 1 of 2 M4.W.3 markers touch no register-file bar' $(ROOT)/build/nested_drc_case.log || \
	  { echo "FAIL: the nested DRC check failed, but not on the spine's marker"; cat $(ROOT)/build/nested_drc_case.log; exit 1; }
	@echo "pass: the nested DRC check failed the marker in the spine"
