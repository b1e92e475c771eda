# ----------------------------------------------------------------------------
# route.mk
# Routing settings of the slice partition
# ----------------------------------------------------------------------------
# The stock router settings serve. With every register-file pin on its M4
# track (slice floorplan notes, section 4), the router reaches each pin by
# an M4 wire and needs no via at the pin.
