# ----------------------------------------------------------------------------
# bpu_slice.eco_diff.toml
# Changes the aliasing ECO may make to the slice
# ----------------------------------------------------------------------------
top = "bpu_slice"

# Masters that the diff looks through when it compares what drives a pin, so
# that a load moved behind a repair buffer keeps its source
buffers = ['^BUFx\w+_ASAP7_75t_(R|L|SL)$']

# ============================================================================
# Index logic
# ============================================================================
# Traced in the frozen database from the sinks below back to the first
# register or clock gate (a cell with a stop pin), macro, tie cell or port.
# The row pins are the read address of each weight table (read_row, the row
# mux behind f2_row). The entry pins are the index-store write data, bit
# 8p + k of the stores holding f2_index_entry[k] of position p behind the
# clear mux. Store bits at and above 8 x positions are the tied pad and are
# not traced. Names here and below are matched without the database's
# escapes, as g_position[3] rather than g_position\[3\].
[index]
positions  = 20
row_pins   = '^g_position\[(?P<position>\d+)\]\.u_position/u_weights/u_macro/raddr_in\[\d+\]$'
entry_pins = '^g_store\[(?P<store>\d+)\]\.u_store/u_macro/wdata_in\[(?P<bit>\d+)\]$'
store_bits = 64
entry_bits = 8
stop_pins  = ["CLK"]
reason     = "the fold of the stack entry's hash into the address part (f2_row), the row mux and the index entry, where the taken bit enters row bit 6"

# ============================================================================
# Instances
# ============================================================================
# The first class that matches an instance is its class, and an instance
# that none matches is 'other', which may not change. Every criterion given
# must match: types against the master's LEF class, masters and names as
# regular expressions.
[[instance]]
class   = "spare"
names   = ['^spare_\d+_(tie|[A-Z0-9]+x\d+_\d+)$']
changes = ["removed", "resized", "moved", "rewired"]
reason  = "spare gates and their tie cells placed beside each column for this ECO, which the legalizer may move once they are wired in"

[[instance]]
class   = "index"
traced  = true
changes = ["removed", "resized", "moved", "rewired"]
reason  = "index logic of a position"

[[instance]]
class   = "fold"
masters = ['^XN?OR2x\d+_ASAP7_75t_(R|L|SL)$']
names   = ['^g_position\[\d+\]\.u_position/taken_fold_6$']
changes = ["added"]
reason  = "a new fold gate beside the row gate of a position whose spare would leave too little setup"

[[instance]]
class   = "repeater"
masters = ['^BUFx\w+_ASAP7_75t_(R|L|SL)$']
names   = ['^g_position\[\d+\]\.u_position/taken_repeater$']
changes = ["added"]
reason  = "a buffer at the taken pin that drives a new fold gate alone, where the taken bit would reach it late"

[[instance]]
class   = "fill"
types   = ["CORE_SPACER"]
changes = ["added", "removed", "resized", "moved"]
reason  = "filler and decap cells, taken out and put back around the changed cells"

[[instance]]
class   = "tap"
types   = ["CORE_WELLTAP"]
changes = ["added", "removed", "moved"]
reason  = "tap cells, put back with the fill"

[[instance]]
class   = "diode"
types   = ["CORE_ANTENNACELL"]
changes = ["added", "removed", "moved", "rewired"]
reason  = "antenna diodes on the nets routed again"

[[instance]]
class   = "buffer"
masters = ['^BUFx\w+_ASAP7_75t_(R|L|SL)$']
names   = ['(^|/)(rebuffer|split|wire|max_length|max_cap|load_slew|hold|input|output)\d+$']
changes = ["added", "removed", "resized", "moved", "rewired"]
reason  = "buffers of the resizer's repair steps, named by the step"

# ============================================================================
# Nets
# ============================================================================
# A net may gain or lose only the pins of the instance classes listed for
# it. A pin that moved to another net but keeps its driver or its loads
# through buffers, as behind a repair buffer, is allowed on any net, and its
# instance is listed as 'rebuffer'.
[[net]]
class  = "index"
traced = true
pins   = ["spare", "index", "fold", "repeater", "buffer", "diode"]
reason = "nets of the index logic and the nets that feed it"

[[net]]
class  = "spare"
names  = ['^spare_\d+_low$']
pins   = ["spare"]
reason = "tie nets of the spare gates, which lose the inputs of the gates taken"

[[net]]
class  = "supply"
types  = ["POWER", "GROUND"]
pins   = ["spare", "index", "fold", "repeater", "fill", "tap", "diode", "buffer"]
reason = "supply pins of every cell the ECO may add or remove"

[[net]]
class  = "new"
added  = true
pins   = ["spare", "index", "fold", "repeater", "buffer", "diode"]
reason = "nets the ECO creates, such as the output of a spare or fold gate"

[[net]]
class  = "other"
pins   = ["buffer", "diode"]
reason = "any other net, which may only gain repair buffers and antenna diodes"
