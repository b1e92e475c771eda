# ----------------------------------------------------------------------------
# nested_drc.tcl
# Top DRC markers on register-file bars inside slices
# ----------------------------------------------------------------------------
# Sign-off's DRC at the top draws no LEF pins for the register files inside
# the slices, so the slice's via enclosures on the register files' supply
# bars stand alone there. Each marker of the rule must touch such a bar,
# placed through both levels; any other marker fails.

proc stop {message} {
  puts "FAIL: nested DRC: $message"
  exit 1
}

foreach name {NESTED_TOP_ODB NESTED_SLICE_ODB NESTED_VIOLATIONS NESTED_RULE NESTED_LAYER NESTED_MACROS NESTED_BLOCK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {NESTED_TOP_ODB NESTED_SLICE_ODB NESTED_VIOLATIONS} {
  if {![file readable $::env($name)]} {
    stop "no file $::env($name)"
  }
}

# ============================================================================
# Placement through both levels
# ============================================================================
# A box of a master, in its own coordinates, placed by an instance's
# orientation and lower-left corner. Only the orientations that the flow
# uses are taken.
proc place_box {box width height orient x y} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0   { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MY   { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    MX   { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { stop "orientation $orient is not handled" }
  }
}

set db [ord::get_db]
odb::read_db $db $::env(NESTED_SLICE_ODB)
set slice_block [[$db getChip] getBlock]
set slice_die [$slice_block getDieArea]
set slice_width [expr {[$slice_die xMax] - [$slice_die xMin]}]
set slice_height [expr {[$slice_die yMax] - [$slice_die yMin]}]
set slice_dbu [$slice_block getDbUnitsPerMicron]

# Supply bars of the register files on the layer, in slice coordinates
set bars {}
set macros 0
foreach inst [$slice_block getInsts] {
  set master [$inst getMaster]
  if {![string match $::env(NESTED_MACROS) [$master getName]]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $::env(NESTED_LAYER)} {
          continue
        }
        lappend bars [place_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
          [$master getWidth] [$master getHeight] [$inst getOrient] [$box xMin] [$box yMin]]
      }
    }
  }
}
if {$macros == 0 || [llength $bars] == 0} {
  stop "no $::env(NESTED_LAYER) supply bar of $::env(NESTED_MACROS) in $::env(NESTED_SLICE_ODB)"
}

# The top is read into a second database
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(NESTED_TOP_ODB)
set top_block [[$top_db getChip] getBlock]
set top_dbu [$top_block getDbUnitsPerMicron]
if {$top_dbu != $slice_dbu} {
  stop "the levels' database units differ ($top_dbu and $slice_dbu)"
}

# Bars in top coordinates, binned by 1 um rows
set bin [expr {$top_dbu}]
set binned [dict create]
set slices 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(NESTED_BLOCK)} {
    continue
  }
  incr slices
  set box [$inst getBBox]
  foreach bar $bars {
    set placed [place_box $bar $slice_width $slice_height [$inst getOrient] [$box xMin] [$box yMin]]
    for {set row [expr {[lindex $placed 1] / $bin}]} {$row <= [lindex $placed 3] / $bin} {incr row} {
      dict lappend binned $row $placed
    }
  }
}
if {$slices == 0} {
  stop "no $::env(NESTED_BLOCK) in $::env(NESTED_TOP_ODB)"
}

# ============================================================================
# Markers
# ============================================================================
set channel [open $::env(NESTED_VIOLATIONS)]
set lines [split [read $channel] "\n"]
close $channel

set markers 0
set off {}
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
    stop "unparsed line in $::env(NESTED_VIOLATIONS): $line"
  }
  if {[lindex $line 0] ne $::env(NESTED_RULE)} {
    continue
  }
  incr markers
  lassign [lmap value [lrange $line 1 4] {expr {round($value * $top_dbu)}}] x0 y0 x1 y1
  set found 0
  for {set row [expr {min($y0, $y1) / $bin}]} {$row <= max($y0, $y1) / $bin && !$found} {incr row} {
    if {![dict exists $binned $row]} {
      continue
    }
    foreach bar [dict get $binned $row] {
      lassign $bar bx0 by0 bx1 by1
      if {max($x0, $x1) >= $bx0 && min($x0, $x1) <= $bx1 && max($y0, $y1) >= $by0 && min($y0, $y1) <= $by1} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend off [lrange $line 1 4]
  }
}

if {$markers == 0} {
  puts "PASS: nested DRC: no $::env(NESTED_RULE) marker in $::env(NESTED_VIOLATIONS)"
  exit 0
}
if {[llength $off] > 0} {
  stop "[llength $off] of $markers $::env(NESTED_RULE) markers touch no register-file bar, first at [lindex $off 0]"
}
puts "PASS: nested DRC: $markers $::env(NESTED_RULE) markers, each on a $::env(NESTED_LAYER) supply bar of\
  $::env(NESTED_MACROS) inside $slices slices ($macros macros, [llength $bars] bars a slice)"
exit 0
