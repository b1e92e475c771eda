# ----------------------------------------------------------------------------
# clock_sinks.tcl
# Registers over the clock-slew limit onto nearer leaves
# ----------------------------------------------------------------------------
# Sourced by the repair stage on the routed database and by the top's tree
# stage, with REPAIR_CLOCK_SLEW and REPAIR_CLOCK_BUFFER set. Clock slews
# are read from the parasitics that the caller has loaded.
set block [ord::get_db_block]

# The tree builder can leave a register on a leaf whose buffer stands far
# away: on V4b, f4_column_sum[1][29] hung 26 um from the buffer of a leaf
# whose other 12 registers lie beside it, with 72.5 ps of clock slew at SS
# and 69.3 ps at TT, against sign-off's 60 ps at TT. A register whose clock
# slew at the slow corner exceeds REPAIR_CLOCK_SLEW (ps) moves to the leaf
# of the same branch (same gate or port above it, same polarity) whose
# buffer is nearest. Clock gates are not moved, since their branch holds the
# port registers, whose latency the top balances on.
proc clock_root {inst} {
  # First cell above a leaf buffer that is not a buffer or inverter, and
  # the number of inverters on the way
  set inverters 0
  while {1} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      return [list [$inst getName] $inverters]
    }
    if {[$cell is_inverter]} {
      incr inverters
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [list "" $inverters]
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "port:[$input getName]" $inverters]
    }
    set inst [$driver getInst]
  }
}
proc manhattan {a b} {
  lassign [$a getAvgXY] ok ax ay
  lassign [$b getAvgXY] ok bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set moved_sinks 0
set moved_pins [dict create]
set slow_sinks {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock==1"] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # In the library's unit, ps
  set slew [get_property $pin slew_max]
  if {$slew > $::env(REPAIR_CLOCK_SLEW)} {
    lappend slow_sinks [list $iterm $slew]
  }
}
if {[llength $slow_sinks] > 0} {
  # Leaf nets: clock nets whose driver is a buffer and whose loads include
  # a register
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [sta::find_liberty_cell [[[$driver getInst] getMaster] getName]]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend leaves [list $net $driver [clock_root [$driver getInst]]]
        break
      }
    }
  }
  foreach sink $slow_sinks {
    lassign $sink pin slew
    set inst [$pin getInst]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set root [clock_root [$driver getInst]]
    set best "NULL"
    set best_reach [manhattan $pin $driver]
    foreach leaf $leaves {
      lassign $leaf other other_driver other_root
      if {$other eq $net || $other_root ne $root} {
        continue
      }
      set reach [manhattan $pin $other_driver]
      if {$reach < $best_reach} {
        set best $other
        set best_reach $reach
      }
    }
    if {$best eq "NULL"} {
      utl::warn FLW 1010 [format "%s: clock slew %.1f ps, no nearer leaf of its branch" [$inst getName] $slew]
      continue
    }
    $pin disconnect
    $pin connect $best
    incr moved_sinks
    dict set moved_pins [$inst getName] 1
    utl::info FLW 1011 [format "%s: clock slew %.1f ps at %.1f um from %s, moved to %s at %.1f um" \
      [$inst getName] $slew [expr {[manhattan $pin $driver] / 1000.0}] [[$driver getInst] getName] \
      [$best getName] [expr {$best_reach / 1000.0}]]
  }
}
utl::info FLW 1012 "$moved_sinks of [llength $slow_sinks] registers over $::env(REPAIR_CLOCK_SLEW) ps of clock slew moved to a nearer leaf"

# Registers with no nearer leaf: on T14's tree, seven registers of the AHB
# block in the channel between the east slices hung 86 um from their leaf
# buffer (80.7 ps at TT), and six fetch-tag registers 86 um from theirs
# (78.6 ps). Those of one leaf net get a buffer of their own at their
# centre, driven from that net. Their clock comes one buffer later, which
# the timing repair below sees.
set master [[ord::get_db] findMaster $::env(REPAIR_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 1013 "No clock buffer $::env(REPAIR_CLOCK_BUFFER)"
}
set groups [dict create]
foreach sink $slow_sinks {
  set pin [lindex $sink 0]
  if {![dict exists $moved_pins [[$pin getInst] getName]]} {
    dict lappend groups [[$pin getNet] getName] $pin
  }
}
set split 0
dict for {net_name pins} $groups {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {int($sum_x / [llength $pins])}]
  set y [expr {int($sum_y / [llength $pins])}]
  while {[$block findInst clock_split_buffer_$split] ne "NULL" || [$block findNet clock_split_$split] ne "NULL"} {
    incr split
  }
  set net [odb::dbNet_create $block clock_split_$split]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master clock_split_buffer_$split]
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  utl::info FLW 1014 [format "%d registers of %s moved to clock_split_buffer_%d at (%.1f, %.1f)" \
    [llength $pins] $net_name $split [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr split
}
