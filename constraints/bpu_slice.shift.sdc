# ----------------------------------------------------------------------------
# bpu_slice.shift.sdc
# Slice scan shift mode at 100 MHz
# ----------------------------------------------------------------------------
set slice_mode shift
source [file join [file dirname [info script]] bpu_slice.sdc]
