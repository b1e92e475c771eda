# ----------------------------------------------------------------------------
# bpu.views.sdc
# Top constraints for the hand-off timing views
# ----------------------------------------------------------------------------
# The functional mode without a driving cell on the inputs: the view writer
# counts a driving cell into every arc of the Liberty view.
set top_views 1
source [file join [file dirname [info script]] bpu.func.sdc]
