# ----------------------------------------------------------------------------
# global_place_post.tcl
# Scan stitch and spare gates after global placement
# ----------------------------------------------------------------------------
source $::env(BPU_SCRIPTS)/scan_stitch.tcl
source $::env(BPU_SCRIPTS)/spare_gates.tcl
