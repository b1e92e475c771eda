# ----------------------------------------------------------------------------
# macro_clock_attach.tcl
# Macro clock pins hung on the register tree after it is built
# ----------------------------------------------------------------------------
# Each pin recorded by macro_clock_detach.tcl joins the leaf net of the
# register tree, under the same root net and behind buffers only (no clock
# gate), whose driver lies nearest to the pin. The macro is then clocked with
# the ungated registers around it. Sourced from POST_CTS_TCL, before the
# constraints are read again.
set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

# Root net reached from a net through buffers only, or "" behind anything else
proc buffered_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# Leaf nets: driven by a buffer, loading at least one register clock pin
set leaves {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  set root [buffered_root $net]
  if {$root eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list $root $x $y]
}

set attached 0
foreach record $::bpu_macro_clocks {
  lassign $record inst_name pin_name root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {leaf info} $leaves {
    lassign $info leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "No register leaf net under $root for $inst_name/$pin_name"
  }
  $iterm connect [$block findNet $best]
  incr attached
}
utl::info FLW 954 "Attached $attached macro clock pins to the register tree"
