# ----------------------------------------------------------------------------
# macro_clock_buffer.tcl
# Own leaf buffer for each register file's clock pins
# ----------------------------------------------------------------------------
# macro_clock_attach.tcl hangs each register file's clock pins on the
# nearest leaf of the register tree. On T13 two such leaves, 48 and 54 um
# across with four and two register-file clock pins, had 109.4 and 163.3 ps
# of clock slew at TT against 60 ps. Each register file therefore gets a
# buffer of its own beside its clock pins, driven from the net above the leaf
# that it was attached to, so that its clock stays one buffer below that
# level as the registers' clock is. Sourced from POST_CTS_TCL after
# macro_clock_attach.tcl; the cells are legalized with the repair cells.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 955 "No macro clock buffer $::env(MACRO_CLOCK_BUFFER)"
}

# Clock pins by register file
set pins_of [dict create]
foreach record $::bpu_macro_clocks {
  lassign $record inst_name pin_name root
  dict lappend pins_of $inst_name $pin_name
}

set buffered 0
dict for {inst_name pin_names} $pins_of {
  set inst [$block findInst $inst_name]
  set iterms [lmap name $pin_names {$inst findITerm $name}]
  # The leaf buffer that the pins were attached to, and the net above it
  set leaf [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne $leaf} {
      utl::error FLW 956 "The clock pins of $inst_name hang on different leaves"
    }
  }
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 957 "The clock leaf of $inst_name has no driver"
  }
  set above "NULL"
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set above [$iterm getNet]
    }
  }
  if {$above eq "NULL"} {
    utl::error FLW 957 "The clock leaf buffer of $inst_name has no input net"
  }
  # Beside the pins, just outside the register file on their side
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set box [$inst getBBox]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set x [expr {[$box xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$box xMin] - 4 * $dbu}]
  }
  set name [string map {/ _ . _ \\ {} [ _ ] _} $inst_name]
  set net [odb::dbNet_create $block macro_clk_$name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master macro_clk_buffer_$name]
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr buffered
}
utl::info FLW 958 "$buffered register files have a clock buffer of their own"
