# ----------------------------------------------------------------------------
# pin_access_check.tcl
# Macro signal pins on their routing tracks
# ----------------------------------------------------------------------------
# A pin passes when a wire of its layer's minimum width on one of the layer's
# tracks lies inside it. Otherwise the wire or the router's via at the pin
# widens the pin's shape into wide metal, which needs 0.072 um to the next
# pin, and fakeregfile_64x64 leaves exactly 0.072 um between its pins.

set failed 0

proc fail {item message} {
  puts "FAIL  $item: $message"
  set ::failed 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# First track of the grid whose wire of the layer's width lies inside lo..hi,
# or an empty string
proc track_inside {grid direction lo hi half} {
  if {$direction eq "HORIZONTAL"} {
    set count [$grid getNumGridPatternsY]
  } else {
    set count [$grid getNumGridPatternsX]
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$direction eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY $index] origin tracks step
    } else {
      lassign [$grid getGridPatternX $index] origin tracks step
    }
    set low [expr {$lo + $half - $origin}]
    set steps [expr {$low <= 0 ? 0 : ($low + $step - 1) / $step}]
    set track [expr {$origin + $steps * $step}]
    if {$steps < $tracks && $track + $half <= $hi} {
      return $track
    }
  }
  return ""
}

# Nearest track to value, for the report
proc track_near {grid direction value} {
  set best ""
  set tracks [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  foreach track $tracks {
    if {$best eq "" || abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

proc check_pins {} {
  if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    error "no readable database in ODB_FILE"
  }
  read_db $::env(ODB_FILE)
  set block [ord::get_db_block]
  set pattern [expr {[info exists ::env(PIN_ACCESS_MASTERS)] ? $::env(PIN_ACCESS_MASTERS) : "*"}]

  set macros 0
  set pins 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || ![string match $pattern [$master getName]]} {
      continue
    }
    incr macros
    dict incr masters [$master getName]
    lassign [$inst getLocation] x y
    set where "[$master getName] [$inst getOrient] at [um $x] [um $y]"
    if {![$inst isPlaced]} {
      fail tracks "[$inst getName] ($where) is not placed"
      continue
    }

    set off 0
    set first ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set shapes 0
      set reached 0
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        incr shapes
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          error "layer [$layer getName] has no tracks"
        }
        set direction [$layer getDirection]
        set half [expr {[$layer getWidth] / 2}]
        if {$direction eq "HORIZONTAL"} {
          set lo [$box yMin]
          set hi [$box yMax]
        } else {
          set lo [$box xMin]
          set hi [$box xMax]
        }
        if {[track_inside $grid $direction $lo $hi $half] ne ""} {
          set reached 1
          break
        }
        if {$first eq ""} {
          set axis [expr {$direction eq "HORIZONTAL" ? "y" : "x"}]
          set near [track_near $grid $direction [expr {($lo + $hi) / 2}]]
          set first "[[$iterm getMTerm] getName] spans $axis [um $lo] to [um $hi] on [$layer getName],\
            nearest track at [um $near]"
        }
      }
      if {$shapes == 0} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no shape on a routing layer"
      }
      incr pins
      if {!$reached} {
        incr off
      }
    }
    if {$off > 0} {
      fail tracks "[$inst getName] ($where) has $off signal pins off their tracks, first $first"
    }
  }

  if {$macros == 0} {
    error "no macro matching $pattern in [file tail $::env(ODB_FILE)]"
  }
  if {!$::failed} {
    set counts [lmap {name count} $masters {string cat "$count $name"}]
    puts "PASS  tracks: [join $counts {, }], $pins signal pins, each with a track inside it"
  }
}

if {[catch check_pins message]} {
  fail tracks "cannot run: $message"
}
exit $failed
