# ----------------------------------------------------------------------------
# bpu_slice.func.sdc
# Slice functional mode at 800 MHz
# ----------------------------------------------------------------------------
set slice_mode func
source [file join [file dirname [info script]] bpu_slice.sdc]
