# ----------------------------------------------------------------------------
# check_place.tcl
# Constraint, macro and supply checks of a stage
# ----------------------------------------------------------------------------
# CHECK_ODB (a file in RESULTS_DIR) is read with CHECK_SDC. CHECK_SETUP set
# to 0 skips check_setup, for a mode in which OpenSTA leaves gated registers
# unclocked. CHECK_GRID set to 1 also traces every supply net through the
# grid to the fixed instances (macros, taps and endcaps).
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  upvar failures failures
  lappend failures $text
  puts "CHECK FAIL: $text"
}

# ============================================================================
# Constraints
# ============================================================================
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set text [sta::redirect_string_end]
puts -nonewline $text
foreach line [split $text \n] {
  if {[regexp {'[^']*' not found|no valid objects} $line]} {
    fail "[file tail $::env(CHECK_SDC)]: $line"
  }
}

if {![info exists ::env(CHECK_SETUP)] || $::env(CHECK_SETUP)} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[string match Warning* $line]} {
      fail "[file tail $::env(CHECK_SDC)]: $line"
    }
  }
}

# ============================================================================
# Macros
# ============================================================================
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x % $grid || $y % $grid} {
    fail "macro $name at $x $y is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  fail "no macro in the design"
}

# ============================================================================
# Supplies
# ============================================================================
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "$open_pins supply pins are not on a supply net"
}

if {[info exists ::env(CHECK_GRID)] && $::env(CHECK_GRID)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $failures] > 0} {
  utl::error FLW 951 "[llength $failures] checks failed on $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"
}
utl::info FLW 952 "$::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]: [llength $macros] macros, all checks passed"
