# ----------------------------------------------------------------------------
# route.mk
# Routing settings of the slice partition
# ----------------------------------------------------------------------------
# The index stores' pins stand on every second M4 track, and the detailed
# router takes each one up to M5 at the macro edge, where the vias of
# neighbouring pins break cut spacing and M5 end-of-line rules. About 3,000
# markers stay there after ten passes, and the passes after the sixth
# removed fewer than 100 each, so routing stops after pass 6 (passes count
# from 0).
export DETAILED_ROUTE_END_ITERATION = 6
