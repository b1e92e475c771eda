# ----------------------------------------------------------------------------
# cts_macro_leaf.tcl
# Bad slice tree: every register-file clock pin on one leaf
# ----------------------------------------------------------------------------
# Reads ODB_FILE, moves the clock pins of all register files onto the leaf
# net of one ungated register and writes CASE_ODB. slice_cts_check.tcl must
# fail on slew.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# True when only buffers stand between the net and the clock port
proc ungated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [input_net $inst]
  }
  return 0
}

set leaf NULL
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[string match SDF* [[$inst getMaster] getName]] && $clock ne "NULL" && [ungated [$clock getNet]]} {
    set leaf [$clock getNet]
    break
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      $iterm connect $leaf
      incr moved
    }
  }
}
puts "$moved register-file clock pins on [$leaf getName]"

write_db $::env(CASE_ODB)
