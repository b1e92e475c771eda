# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the top, M1 to M9
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The rails and the M5 and M6 straps serve the spine's cells, and M7 to M9
# cover the whole die. The M9 straps are the block's supply pins, 20 um apart
# for each rail, so that the 40 um bump grid of each rail lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -layer M1 -width 0.018                 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -layer M2 -width 0.018                 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072  -pitch 5.40  -offset 0.300
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096  -pitch 5.40  -offset 0.513
add_pdn_stripe -layer M7 -width 0.544 -spacing 4.856  -pitch 10.80 -offset 2.000
add_pdn_stripe -layer M8 -width 1.600 -spacing 8.400  -pitch 20.00 -offset 4.000
add_pdn_stripe -layer M9 -width 1.600 -spacing 8.400  -pitch 20.00 -offset 4.000

# pdngen's default cut arrays from M6 up break the deck's via spacing (V6 and
# V8), so those connections get an explicit cut pitch.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# M7 straps onto the slice M6 pins
define_pdn_grid -name slice -macro -cells bpu_slice -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
define_pdn_grid -name regfile -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid regfile -layers {M4 M5}
