# ----------------------------------------------------------------------------
# resize_pre.tcl
# Scan-enable tree and output drive before repair_design
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] port_drive.tcl]
