# ----------------------------------------------------------------------------
# global_place.tcl
# Scan stitch of the spine after global placement
# ----------------------------------------------------------------------------
source $::env(BPU_SCRIPTS)/scan_stitch.tcl
