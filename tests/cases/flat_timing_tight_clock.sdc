# ----------------------------------------------------------------------------
# flat_timing_tight_clock.sdc
# Functional constraints with clk tightened until setup fails
# ----------------------------------------------------------------------------
# Read from the project's root, as the committed constraints are
source constraints/bpu.func.sdc

# clk at 600 ps, about half its functional period
create_clock -name clk -period 600 [get_ports clk]
