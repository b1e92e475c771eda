# ----------------------------------------------------------------------------
# pinaccess.mk
# Macro pins on their routing tracks
# ----------------------------------------------------------------------------
PIN_ACCESS_WORK  := $(ROOT)/build/pinaccess
PIN_ACCESS_CHECK := $(ROOT)/flow/scripts/pin_access_check.tcl
PIN_ACCESS_CASE  := $(ROOT)/tests/cases/pin_access_off_track.tcl
PIN_ACCESS_STAGE  = $(or $(STAGE),2_floorplan)

PIN_ACCESS_RUN = timeout 600 openroad -exit -no_init -no_splash -threads 1

.PHONY: check-pin-access-slice check-pin-access-top test-check-pin-access

check-pin-access-slice:
	ODB_FILE=$(call slice_db,$(PIN_ACCESS_STAGE).odb) $(PIN_ACCESS_RUN) $(PIN_ACCESS_CHECK)

check-pin-access-top:
	ODB_FILE=$(call top_db,$(PIN_ACCESS_STAGE).odb) $(PIN_ACCESS_RUN) $(PIN_ACCESS_CHECK)

# ============================================================================
# Bad case
# ============================================================================
# The same stack at a pitch on the track grid must pass, or the case proves
# nothing. At the stores' own height it must fail on the tracks item.
test-check-pin-access:
	@mkdir -p $(PIN_ACCESS_WORK)/cases
	@FLOW_HOME=$(FLOW_HOME) CASE_PITCH_UM=28.032 CASE_ODB=$(PIN_ACCESS_WORK)/cases/on_track.odb \
	  $(PIN_ACCESS_RUN) $(PIN_ACCESS_CASE) > $(PIN_ACCESS_WORK)/cases/on_track.log 2>&1 || \
	  { echo "FAIL: the case did not build, see $(PIN_ACCESS_WORK)/cases/on_track.log"; exit 1; }
	@ODB_FILE=$(PIN_ACCESS_WORK)/cases/on_track.odb $(PIN_ACCESS_RUN) $(PIN_ACCESS_CHECK) \
	  > $(PIN_ACCESS_WORK)/cases/check_on_track.log 2>&1 || \
	  { cat $(PIN_ACCESS_WORK)/cases/check_on_track.log; echo "FAIL: the pin check fails on a stack on the tracks"; exit 1; }
	@echo "pass: a stack at 28.032 um meets the pin check"
	@FLOW_HOME=$(FLOW_HOME) CASE_ODB=$(PIN_ACCESS_WORK)/cases/off_track.odb \
	  $(PIN_ACCESS_RUN) $(PIN_ACCESS_CASE) > $(PIN_ACCESS_WORK)/cases/off_track.log 2>&1 || \
	  { echo "FAIL: the case did not build, see $(PIN_ACCESS_WORK)/cases/off_track.log"; exit 1; }
	@if ODB_FILE=$(PIN_ACCESS_WORK)/cases/off_track.odb $(PIN_ACCESS_RUN) $(PIN_ACCESS_CHECK) \
	      > $(PIN_ACCESS_WORK)/cases/check_off_track.log 2>&1; then \
	  echo "FAIL: the pin check passed a stack at 28 um"; exit 1; fi
	@grep -m 1 "^FAIL  tracks: store1 " $(PIN_ACCESS_WORK)/cases/check_off_track.log | \
	  sed 's/^FAIL  /pass: off_track fails, /' | grep . || \
	  { cat $(PIN_ACCESS_WORK)/cases/check_off_track.log; echo "FAIL: off_track failed, but not on the tracks of store1"; exit 1; }
	@if grep -q "store0" $(PIN_ACCESS_WORK)/cases/check_off_track.log; then \
	  echo "FAIL: the pin check also failed store0, which is on the tracks"; exit 1; fi
