# ----------------------------------------------------------------------------
# cts_unbuffered_gate.tcl
# Bad slice tree: a clock gate driving its registers directly
# ----------------------------------------------------------------------------
# Reads ODB_FILE, hangs every register below the first clock gate on the
# gate's own output and writes CASE_ODB. slice_cts_check.tcl must fail on
# gate_buffers.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register clock pins below a net, through buffers
proc sinks_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[sinks_below [output_net $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    break
  }
}
set gate_net [output_net $inst]
set moved 0
foreach iterm [sinks_below $gate_net] {
  $iterm connect $gate_net
  incr moved
}
puts "$moved registers of [$inst getName] on its output net"

write_db $::env(CASE_ODB)
