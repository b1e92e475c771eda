# ----------------------------------------------------------------------------
# bpu_slice.views.sdc
# Slice constraints for the timing views
# ----------------------------------------------------------------------------
set slice_mode views
source [file join [file dirname [info script]] bpu_slice.sdc]
