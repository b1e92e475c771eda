# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Layout and scan targets of a placed or routed level
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The outlines are not listed here. Each level's comes from DIE_AREA in its
# flow settings, and the top reads the slice's from SLICE_CONFIG.
set targets {
  bpu {
    top_layer        M7
    chains           16
    slvt_max_pct     32.0
    slices           {u_slice0 {R0 west north} u_slice1 {MY east north}
                      u_slice2 {MX west south} u_slice3 {R180 east south}}
    spine_um         48.0
    channel_max_um   12.0
    band_min_um      22.0
    keepout_um       20.0
    keepout_layers   {M1 M2 M3 M4 M5 M6 M7}
  }
  bpu_slice {
    top_layer        M6
    chains           3
    slvt_max_pct     32.0
    utilization_pct  {54.0 5.0}
  }
}

# Pin groups of the top: edge and the span they must stay within
set top_pin_groups {
  {clk rst_n fetch_* pred_* test_mode scan_en scan_in* scan_out*}  south  spine
  {upd_*}                                                           north  spine
  {h*}                                                              east   channel
}

set die_tolerance_um  0.001
set scan_in_pin       SI
set scan_out_pins     {QN Q}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set ::misses [dict create]

# The first few misses of an item are printed, the rest only counted
proc miss {item message} {
  dict lappend ::misses $item $message
  if {[llength [dict get $::misses $item]] <= 5} {
    puts "FAIL  $item: $message"
  }
}

proc pass {item message} {
  if {![dict exists $::misses $item]} {
    puts "PASS  $item: $message"
  }
}

proc note {item message} {
  puts "NOTE  $item: $message"
}

# A check that cannot run is a miss of its own
proc check {item body} {
  if {[catch {uplevel 1 $body} error]} {
    miss $item "cannot run ($error)"
  }
}

proc finish {} {
  set total 0
  dict for {item messages} $::misses {
    if {[llength $messages] > 5} {
      puts "FAIL  $item: [expr {[llength $messages] - 5}] more"
    }
    incr total [llength $messages]
  }
  if {$total > 0} {
    puts "check_floorplan: $total misses in [join [dict keys $::misses] {, }]"
    exit 1
  }
  puts "check_floorplan: all targets met"
  exit 0
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

# Fill, decap and tap cells have no function in the netlist
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc signal_bterms {block} {
  return [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }]
}

# Outline {x1 y1 x2 y2} in um from a DIE_AREA value
proc outline {value origin} {
  if {[llength $value] != 4} {
    error "DIE_AREA '$value' from $origin is not four numbers"
  }
  foreach number $value {
    if {![string is double -strict $number]} {
      error "DIE_AREA '$value' from $origin is not four numbers"
    }
  }
  return $value
}

# Last plain assignment of a variable in a config.mk. A value that refers to
# other make variables is refused rather than guessed.
proc config_setting {file name} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set value ""
  foreach line $lines {
    regsub {#.*} $line {} line
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=(.*)$" $line -> found]} {
      set value [string trim $found]
    }
  }
  if {$value eq ""} {
    error "no $name in $file"
  }
  if {[string first "\$" $value] >= 0} {
    error "$name in $file is not a plain value ($value)"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Database and settings
# ----------------------------------------------------------------------------
# The flow's settings come from the environment of the ORFS 'run' target.
# ODB_FILE names the database, by default the run's 3_place.odb.
if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb_file $::env(RESULTS_DIR)/3_place.odb
} else {
  miss database "cannot run (neither ODB_FILE nor RESULTS_DIR is set)"
  finish
}
if {![file exists $odb_file]} {
  miss database "cannot run (no file $odb_file)"
  finish
}
read_db $odb_file

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set design [$block getName]
if {![dict exists $targets $design]} {
  miss database "cannot run (no targets for design $design)"
  finish
}
set target [dict get $targets $design]

# A database with signal wires is taken as routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Stages after placement by their ORFS file names (4_cts, 5_route, 6_final)
set placement_stage [expr {!$routed && ![regexp {^[4-6]_} [file tail $odb_file]]}]
puts "check_floorplan: $design from $odb_file ([expr {$routed ? "routed" : "not routed"}])"

set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x1 die_y1 die_x2 die_y2

# ----------------------------------------------------------------------------
# Die outline and utilization
# ----------------------------------------------------------------------------
check die {
  if {![info exists ::env(DIE_AREA)]} {
    error "DIE_AREA is not set"
  }
  set goal [outline $::env(DIE_AREA) DIE_AREA]
  set actual [list $die_x1 $die_y1 $die_x2 $die_y2]
  set width [expr {$die_x2 - $die_x1}]
  set height [expr {$die_y2 - $die_y1}]
  set off 0
  foreach have $actual want $goal {
    if {abs($have - $want) > $die_tolerance_um} { set off 1 }
  }
  if {$off} {
    miss die "outline [join $actual { }] um, target DIE_AREA [join $goal { }] um"
  } else {
    pass die "outline $width x $height um as DIE_AREA"
  }
}

if {[dict exists $target utilization_pct]} {
  check utilization {
    lassign [dict get $target utilization_pct] goal tolerance
    set area 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set percent [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
    # The target sets the outline and is judged up to placement. Clock
    # buffers and repair raise the figure later, so it is only reported then.
    if {!$placement_stage} {
      note utilization [format "%.1f%% of the core, target %.0f%% judged at placement only" $percent $goal]
    } elseif {abs($percent - $goal) > $tolerance} {
      miss utilization [format "%.1f%% of the core, target %.0f%% +- %.0f" $percent $goal $tolerance]
    } else {
      pass utilization [format "%.1f%% of the core" $percent]
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Highest routing layer that a wire uses, from its encoded path
proc wire_top_layer {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3}} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode == 6} {
      set top [expr {max($top, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
    } elseif {$opcode == 7} {
      set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    }
  }
  return $top
}

check top_layer {
  set layer [dict get $target top_layer]
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {![info exists ::env(MAX_ROUTING_LAYER)]} {
    error "MAX_ROUTING_LAYER is not set"
  }
  set high {}
  foreach bterm [signal_bterms $block] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $level} { lappend high [$bterm getName] }
      }
    }
  }
  # Routed wires are the sign-off routing check's, which holds the same
  # top layer
  if {$routed} {
    note top_layer "signal wires left to sign-off's routing check"
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      if {[wire_top_layer [$net getWire]] > $level} { lappend high [$net getName] }
    }
  }
  if {$::env(MAX_ROUTING_LAYER) ne $layer} {
    miss top_layer "flow routes to $::env(MAX_ROUTING_LAYER), target $layer"
  } elseif {[llength $high] > 0} {
    miss top_layer "[llength $high] pins or nets above $layer, first [lindex $high 0]"
  } else {
    pass top_layer "signal pins and wires on $layer and below"
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Every standard cell of the level's own netlist counts, tie and spare cells
# included. Fill, decap and tap cells are left out, because thousands of
# them would dilute the share. At the top the slices are abstracts, so only
# the spine's cells are counted.
check slvt {
  set limit [dict get $target slvt_max_pct]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [physical_only $master]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  set percent [expr {100.0 * $slvt / $cells}]
  set scope [expr {$design eq "bpu" ? "spine" : "slice"}]
  if {$percent > $limit} {
    miss slvt [format "%s %.1f%% SLVT (%d of %d cells), target at most %.0f%%" $scope $percent $slvt $cells $limit]
  } else {
    pass slvt [format "%s %.1f%% SLVT (%d of %d cells)" $scope $percent $slvt $cells]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A register file's pins sit on one vertical edge. They face the spine: at the
# top, the spine's centre line, and in a slice, its east (spine) edge.
proc pin_edge {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

check macros {
  set centre [expr {($die_x1 + $die_x2) / 2.0}]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeregfile_* $master]} continue
    incr count
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$design eq "bpu"} {
      set facing [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] < $centre ? "east" : "west"}]
    } elseif {$master eq "fakeregfile_128x64"} {
      set facing east
    } else {
      set facing ""
    }
    if {$orient ni {R0 MX MY R180}} {
      miss macros "[$inst getName] is turned to $orient, which puts its M4 pins upright"
    } elseif {$facing ne "" && [pin_edge $inst] ne $facing} {
      miss macros "[$inst getName] ($orient) has its pins on the [pin_edge $inst], target $facing"
    }
  }
  if {$count == 0} {
    error "no register-file macros"
  }
  pass macros "$count register files checked"
}

# ----------------------------------------------------------------------------
# Routed wire shapes
# ----------------------------------------------------------------------------
# Decoder codes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias,
# 8 a patch, 9 and 10 pin connections, 11 a wire rule and 12 the end
proc box_overlaps {ax1 ay1 ax2 ay2 x1 y1 x2 y2} {
  return [expr {$ax1 < $x2 && $ax2 > $x1 && $ay1 < $y2 && $ay2 > $y1}]
}

# Offsets of a wire's patches, in order. The decoder's getRect cannot be
# called from Tcl, so they are read from the encoded data: a patch entry
# (code 14 in the low five bits) and three operands (code 11).
proc wire_patches {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    set offsets [list [$wire getData $index]]
    for {set operand 1} {$operand <= 3} {incr operand} {
      if {([$wire getOpcode [expr {$index + $operand}]] & 0x1f) != 11} {
        error "patch at entry $index of the wire of [[$wire getNet] getName] is not followed by three operands"
      }
      lappend offsets [$wire getData [expr {$index + $operand}]]
    }
    lappend patches $offsets
  }
  return $patches
}

# Layers of a routed wire's segments, patches and vias that overlap the
# box. A segment is taken as its centre line widened by half its width, or
# by its end extension where that is longer.
proc wire_layers_inside {wire x1 y1 x2 y2 layers} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set inside {}
  set last {}
  set patches {}
  set patch 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set last {}
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y extension
          set half [expr {max($half, $extension)}]
        }
        set layer [$decoder getLayer]
        if {$last ne "" && [$layer getName] in $layers} {
          lassign $last lx ly
          if {[box_overlaps [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
                            [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}] $x1 $y1 $x2 $y2]} {
            lappend inside [$layer getName]
          }
        }
        set last [list $x $y]
      }
      6 - 7 {
        if {$opcode == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $last x y
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if {$name in $layers &&
              [box_overlaps [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $x1 $y1 $x2 $y2]} {
            lappend inside $name
          }
        }
      }
      8 {
        if {$patch == 0} {
          set patches [wire_patches $wire]
        }
        if {$patch >= [llength $patches]} {
          error "the wire of [[$wire getNet] getName] decodes more patches than it holds"
        }
        lassign [lindex $patches $patch] rx1 ry1 rx2 ry2
        incr patch
        set layer [$decoder getLayer]
        lassign $last x y
        if {[$layer getName] in $layers &&
            [box_overlaps [expr {$x + $rx1}] [expr {$y + $ry1}] [expr {$x + $rx2}] [expr {$y + $ry2}] $x1 $y1 $x2 $y2]} {
          lappend inside [$layer getName]
        }
      }
      9 - 10 {}
      11 {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
      default {
        error "wire of [[$wire getNet] getName] has opcode $opcode, which this check does not read"
      }
    }
  }
  return [lsort -unique $inside]
}

# ----------------------------------------------------------------------------
# Slices, spine and channel
# ----------------------------------------------------------------------------
proc on_track {block iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set grid [$block findTrackGrid $layer]
      set box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      return [expr {($centre - $origin) % $step == 0}]
    }
  }
  return 1
}

if {$design eq "bpu"} {
  set boxes {}
  check slices {
    if {![info exists ::env(SLICE_CONFIG)]} {
      error "SLICE_CONFIG is not set"
    }
    lassign [outline [config_setting $::env(SLICE_CONFIG) DIE_AREA] [file tail $::env(SLICE_CONFIG)]] \
      slice_x1 slice_y1 slice_x2 slice_y2
    set slice_width [expr {$slice_x2 - $slice_x1}]
    set slice_height [expr {$slice_y2 - $slice_y1}]
    set master ""
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    dict for {name placement} [dict get $target slices] {
      lassign $placement orient column row
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      if {$master eq ""} {
        set master [[$inst getMaster] getName]
        set master_width [um [[$inst getMaster] getWidth]]
        set master_height [um [[$inst getMaster] getHeight]]
        if {abs($master_width - $slice_width) > $die_tolerance_um ||
            abs($master_height - $slice_height) > $die_tolerance_um} {
          miss slices "$master is $master_width x $master_height um, target $slice_width x $slice_height um from the slice DIE_AREA"
        }
      } elseif {[[$inst getMaster] getName] ne $master} {
        miss slices "$name is a [[$inst getMaster] getName], the others a $master"
      }
      set box [$inst getBBox]
      dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      set side [expr {[um [$box xMin]] + [um [$box xMax]] < $die_x1 + $die_x2 ? "west" : "east"}]
      set half [expr {[um [$box yMin]] + [um [$box yMax]] < $die_y1 + $die_y2 ? "south" : "north"}]
      if {[$inst getOrient] ne $orient || $side ne $column || $half ne $row} {
        miss slices "$name is [$inst getOrient] $side/$half, target $orient $column/$row"
      }
      if {[$box xMin] % $site_width != 0} {
        miss slices "$name starts at x [um [$box xMin]], off the site grid"
      }
      set off 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && ![on_track $block $iterm]} { incr off }
      }
      if {$off > 0} {
        miss slices "$name has $off pins off their routing tracks"
      }
    }
    pass slices "four $master copies of $master_width x $master_height um placed"
  }

  check spine {
    lassign [dict get $boxes u_slice0] north_west_x1 north_y1 north_west_x2 north_y2
    lassign [dict get $boxes u_slice1] north_east_x1 - - -
    lassign [dict get $boxes u_slice2] south_west_x1 south_y1 south_west_x2 south_y2
    lassign [dict get $boxes u_slice3] south_east_x1 south_east_y1 - -
    if {$north_west_x1 != $south_west_x1 || $north_east_x1 != $south_east_x1 || $south_y1 != $south_east_y1} {
      miss spine "the slices are not in two aligned columns and rows"
    }
    set spine [expr {$north_east_x1 - $north_west_x2}]
    set channel [expr {$north_y1 - $south_y2}]
    set band [expr {$die_y2 - $north_y2}]
    set spine_target [dict get $target spine_um]
    if {$spine < $spine_target || $spine > $spine_target + 0.1} {
      miss spine [format "spine %.3f um wide, target %.1f um" $spine $spine_target]
    }
    if {$channel <= 0 || $channel > [dict get $target channel_max_um]} {
      miss channel [format "channel %.3f um wide, target at most %.1f um" $channel [dict get $target channel_max_um]]
    }
    if {$band < [dict get $target band_min_um]} {
      miss band [format "north band %.3f um high, target at least %.1f um" $band [dict get $target band_min_um]]
    }
    set spine_range [list $north_west_x2 $north_east_x1]
    set channel_range [list $south_y2 $north_y1]
    pass spine [format "spine %.3f um, channel %.3f um, north band %.3f um" $spine $channel $band]
  }

  # --------------------------------------------------------------------------
  # Droop-monitor keep-out
  # --------------------------------------------------------------------------
  check keepout {
    set size [dict get $target keepout_um]
    set layers [dict get $target keepout_layers]
    lassign [list [expr {$die_x2 - $size}] [expr {$die_y2 - $size}] $die_x2 $die_y2] x1 y1 x2 y2
    lassign [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] dx1 dy1 dx2 dy2

    set placement_blocked 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [covers [$blockage getBBox] $dx1 $dy1 $dx2 $dy2]} { set placement_blocked 1 }
    }
    if {!$placement_blocked} {
      miss keepout "no hard placement blockage covers it"
    }
    set blocked_layers {}
    foreach obstruction [$block getObstructions] {
      if {[covers [$obstruction getBBox] $dx1 $dy1 $dx2 $dy2]} {
        lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    foreach layer $layers {
      if {$layer ni $blocked_layers} { miss keepout "no routing blockage on $layer" }
    }

    set found {}
    foreach inst [$block getInsts] {
      if {![overlaps [$inst getBBox] $dx1 $dy1 $dx2 $dy2]} continue
      switch [[$inst getMaster] getType] {
        CORE_SPACER  { lappend found "fill or decap cell [$inst getName]" }
        CORE_WELLTAP { lappend found "tap cell [$inst getName]" }
        default      { lappend found "cell [$inst getName]" }
      }
    }
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $dx1 $dy1 $dx2 $dy2]} { lappend found "row [$row getName]" }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] in $layers && [overlaps $box $dx1 $dy1 $dx2 $dy2]} {
            lappend found "pin [$bterm getName]"
          }
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![overlaps $box $dx1 $dy1 $dx2 $dy2]} continue
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set names [list [[$box getTechLayer] getName]]
          }
          foreach name $names {
            if {$name in $layers} { lappend found "[$net getName] on $name" }
          }
        }
      }
      if {[$net getWire] ne "NULL"} {
        foreach name [wire_layers_inside [$net getWire] $dx1 $dy1 $dx2 $dy2 $layers] {
          lappend found "wire of [$net getName] on $name"
        }
      }
    }
    foreach fill [$block getFills] {
      set name [[$fill getTechLayer] getName]
      if {$name in $layers && [overlaps [$fill getRect] $dx1 $dy1 $dx2 $dy2]} {
        lappend found "metal fill on $name"
      }
    }
    if {[llength $found] > 0} {
      miss keepout "[llength $found] objects inside, first [lindex $found 0]"
    } else {
      pass keepout [format "%.0f x %.0f um at (%.3f, %.3f) empty on %s" $size $size $x1 $y1 [join $layers ,]]
    }
  }

  # --------------------------------------------------------------------------
  # Pin sides
  # --------------------------------------------------------------------------
  check pins {
    set ranges [dict create spine $spine_range channel $channel_range]
    set grouped {}
    foreach {patterns edge span} $top_pin_groups {
      lassign [dict get $ranges $span] low high
      foreach bterm [signal_bterms $block] {
        set name [$bterm getName]
        if {[lsearch -exact $grouped $name] >= 0} continue
        set matched 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
        if {!$matched} continue
        lappend grouped $name
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
          miss pins "$name is not placed"
          continue
        }
        set box [$bterm getBBox]
        lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
        switch $edge {
          south { set ok [expr {$y1 == $die_y1 && $x1 >= $low && $x2 <= $high}] }
          north { set ok [expr {$y2 == $die_y2 && $x1 >= $low && $x2 <= $high}] }
          east  { set ok [expr {$x2 == $die_x2 && $y1 >= $low && $y2 <= $high}] }
        }
        if {!$ok} {
          miss pins "$name at ($x1, $y1), target $edge edge within the $span ($low to $high um)"
        }
      }
    }
    set others [lmap bterm [signal_bterms $block] {
      if {[lsearch -exact $grouped [$bterm getName]] >= 0} continue
      $bterm getName
    }]
    if {[llength $others] > 0} {
      miss pins "[llength $others] ports in no group, first [lindex $others 0]"
    }
    pass pins "[llength $grouped] signal pins checked"
  }
} else {
  # --------------------------------------------------------------------------
  # Slice pins
  # --------------------------------------------------------------------------
  check pins {
    set placed 0
    set middle [expr {($die_y1 + $die_y2) / 2.0}]
    foreach bterm [signal_bterms $block] {
      set box [$bterm getBBox]
      if {[um [$box xMax]] != $die_x2 || [um [$box yMax]] > $middle} {
        miss pins "[$bterm getName] at ([um [$box xMin]], [um [$box yMin]]), target east edge below [format %.1f $middle] um"
      }
      incr placed
    }
    pass pins "$placed signal pins checked"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced back from its scan output through buffers, inverters,
# scan flops (scan output to SI) and hardened blocks (scan_out[k] to
# scan_in[k]) to its scan input. Every element's clock is traced back to a
# port through buffers, inverters and clock gates.
proc driver_of {iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [list pin $driver]
}

# The input of a buffer or inverter (one signal input, one output, no state),
# or "" for any other cell
proc buffer_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  if {[llength $inputs] == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $inputs 0]
  }
  return ""
}

proc clock_root {iterm} {
  for {set step 0} {$step < 200} {incr step} {
    set driver [driver_of $iterm]
    if {$driver eq ""} {
      return "undriven"
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
    if {[buffer_input $inst] ne ""} {
      set iterm [buffer_input $inst]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } else {
      return "[[$inst getMaster] getName] [$inst getName]"
    }
  }
  return "loop"
}

proc trace_chain {block index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  set end [$block findBTerm "scan_out\[$index\]"]
  if {$start eq "NULL" || $end eq "NULL"} {
    error "no port scan_in\[$index\] or scan_out\[$index\]"
  }
  set elements {}
  set clocks {}
  set load $end
  for {set step 0} {$step < 100000} {incr step} {
    set driver [driver_of $load]
    if {$driver eq ""} {
      return [list broken "an undriven net" $elements $clocks]
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      if {$object ne "scan_in\[$index\]"} {
        return [list broken "reaches port $object" $elements $clocks]
      }
      return [list complete "" $elements [lsort -unique $clocks]]
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    set master [$inst getMaster]
    if {[buffer_input $inst] ne ""} {
      set load [buffer_input $inst]
    } elseif {[$inst findITerm $::scan_in_pin] ne "NULL" && $pin in $::scan_out_pins} {
      lappend elements [$inst getName]
      lappend clocks [clock_root [$inst findITerm CLK]]
      set load [$inst findITerm $::scan_in_pin]
    } elseif {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
      lappend elements "[$inst getName]/$pin"
      lappend clocks [clock_root [$inst findITerm clk]]
      set load [$inst findITerm "scan_in\[$bit\]"]
    } else {
      return [list broken "driven by [$master getName] [$inst getName]/$pin" $elements $clocks]
    }
  }
  return [list broken "no end after $step steps" $elements $clocks]
}

check scan {
  set count [dict get $target chains]
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [trace_chain $block $index] state reason elements clocks
    if {$state ne "complete"} {
      miss scan "chain $index: $reason after [llength $elements] elements"
    } elseif {[llength $elements] == 0} {
      miss scan "chain $index: scan_in\[$index\] runs straight to scan_out\[$index\]"
    } elseif {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk hclk}} {
      miss scan "chain $index mixes or loses clocks: [join $clocks {, }]"
    } else {
      lappend lengths "$index:[lindex $clocks 0]:[llength $elements]"
    }
  }
  if {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
    miss scan "more scan ports than the $count chains of $design"
  }
  if {[llength $lengths] == $count} {
    pass scan "$count chains (index:clock:elements) [join $lengths { }]"
  }
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# A slew limit on clock paths would have to be measured at every clock-tree
# pin of the final layout, in each mode at each corner. This check does not
# measure it, so it fails as soon as an SDC sets such a limit. Other SDC
# files than the project's can be given in CONSTRAINT_FILES.
if {[info exists ::env(CONSTRAINT_FILES)]} {
  set sdc_files $::env(CONSTRAINT_FILES)
} else {
  set sdc_files [glob -nocomplain [file dirname [file dirname [file normalize [info script]]]]/constraints/*.sdc]
}

check clock_slew {
  if {[llength $sdc_files] == 0} {
    error "no SDC files"
  }
  set limited {}
  foreach file $sdc_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {\\\n} $text { } text
    foreach line [split $text \n] {
      regsub {#.*} $line {} line
      if {[regexp {\mset_max_transition\M} $line] && [regexp {(^|\s)-clock_path(\s|$)} $line]} {
        lappend limited [file tail $file]
      }
    }
  }
  if {[llength $limited] > 0} {
    miss clock_slew "clock-path slew limited in [join [lsort -unique $limited] {, }], which this check does not measure"
  } else {
    puts "N/A   clock_slew: no SDC sets set_max_transition -clock_path ([llength $sdc_files] files read)"
  }
}

finish
