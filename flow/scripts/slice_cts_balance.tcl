# ----------------------------------------------------------------------------
# slice_cts_balance.tcl
# Branch offsets and early sinks of the built tree trimmed
# ----------------------------------------------------------------------------
# The tree builder balances the clock-gate branches, the register tree and
# the register files' branch only to about one buffer's delay, and leaves a
# few registers on a branch net one level above their leaf. Each branch is
# therefore moved, at the buffer on its top, to the registers' mean latency
# at TREE_BALANCE_CORNER, and the register files to that mean plus
# TREE_MACRO_OFFSET_PS. A sink still far ahead of its goal then gets a buffer
# of its own. Sourced from POST_CTS_TCL, before the constraints are read
# again.
set ::balance_corner $::env(TREE_BALANCE_CORNER)
set tolerance        $::env(TREE_BALANCE_TOLERANCE_PS)
set window           $::env(TREE_BALANCE_WINDOW_PS)
set offset           $::env(TREE_MACRO_OFFSET_PS)
set slew_limit       $::env(TREE_SLEW_PS)
set block            [ord::get_db_block]

set ::balance_masters {}
foreach name $::env(TREE_BALANCE_BUFFERS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "TREE_BALANCE_BUFFERS names $name, which is not a cell"
  }
  lappend ::balance_masters $master
}

# ============================================================================
# Measurement
# ============================================================================
proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latency of the rising edge, midway between early and late, at the balance
# corner, in ps. A path's tag carries the corner's name second.
proc latency {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $::balance_corner} {
        lappend values [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e12}]
}

proc slew {iterm} {
  return [get_property [sta_pin $iterm] slew_max]
}

# Only the nets an edit touched are estimated again, which keeps a trial to
# about two seconds against nine for the whole slice
proc reestimate {nets} {
  foreach name $nets {
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
}

proc retime {nets} {
  reestimate $nets
  sta::worst_slack_cmd max
}

proc touched {record} {
  set block [ord::get_db_block]
  switch [lindex $record 0] {
    add {
      return [list [lindex $record 2] "[lindex $record 1]_clk"]
    }
    cut {
      return [lrange $record 5 6]
    }
    resize {
      set buffer [$block findInst [lindex $record 1]]
      return [list [[[pin_of $buffer INPUT] getNet] getName] [[[pin_of $buffer OUTPUT] getNet] getName]]
    }
  }
}

# Sinks by name: clock pin, group (the clock gate above it, "clk", or
# "macros" for the register files) and the buffers above it, lowest first.
# The clock gates' own clock pins join as group "gates", so that no buffer
# above a gate is taken for the top of a branch.
proc find_sinks {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [list $iterm register]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [list [$inst findITerm CLK] gate]
    } elseif {[[$inst getMaster] isBlock]} {
      foreach name $::env(MACRO_CLOCK_PINS) {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend pins [list $iterm macro]
        }
      }
    }
  }
  set sinks {}
  foreach record $pins {
    lassign $record iterm kind
    set buffers {}
    set source clk
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![is_buffer $inst]} {
        set source [$inst getName]
        break
      }
      lappend buffers [$inst getName]
      set net [[pin_of $inst INPUT] getNet]
    }
    set group [dict get {macro macros gate gates register ""} $kind]
    if {$group eq ""} {
      set group $source
    }
    dict set sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $iterm $group $buffers]
  }
  return $sinks
}

# Mean latency and worst slew of a group's sinks
proc group_figures {sinks group} {
  set sum 0.0
  set count 0
  set worst 0.0
  dict for {name record} $sinks {
    lassign $record iterm sink_group
    if {$sink_group ne $group} {
      continue
    }
    set value [latency $iterm]
    if {$value eq ""} {
      return [list "" ""]
    }
    set sum [expr {$sum + $value}]
    set worst [expr {max($worst, [slew $iterm])}]
    incr count
  }
  return [list [expr {$sum / $count}] $worst]
}

# Highest buffer above every sink of a group and above no other sink
proc group_top {sinks group} {
  set below {}
  set common ""
  set first 1
  set size 0
  dict for {name record} $sinks {
    lassign $record iterm sink_group buffers
    foreach buffer $buffers {
      dict incr below $buffer
    }
    if {$sink_group ne $group} {
      continue
    }
    incr size
    if {$first} {
      set common $buffers
      set first 0
    } else {
      set common [lmap buffer $common {expr {$buffer in $buffers ? $buffer : [continue]}}]
    }
  }
  set top ""
  foreach buffer $common {
    if {[dict get $below $buffer] == $size} {
      set top $buffer
    }
  }
  return $top
}

# ============================================================================
# Edits, each returning its undo
# ============================================================================
# A buffer of the master in front of the loads, at their middle
proc add_buffer {master name loads} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [pin_of $buffer INPUT] connect $net
  [pin_of $buffer OUTPUT] connect $output
  foreach iterm $loads {
    $iterm connect $output
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return [list add $name [$net getName] $loads]
}

# A buffer with one load leaves the tree, and its load joins its input net
proc cut_buffer {name} {
  set block  [ord::get_db_block]
  set buffer [$block findInst $name]
  set input  [[pin_of $buffer INPUT] getNet]
  set output [[pin_of $buffer OUTPUT] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  lassign [$buffer getLocation] x y
  set undo [list cut $name [$buffer getMaster] $x $y [$input getName] [$output getName] $load]
  $load connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $undo
}

proc resize_buffer {name master} {
  set buffer [[ord::get_db_block] findInst $name]
  set undo [list resize $name [$buffer getMaster]]
  $buffer swapMaster $master
  return $undo
}

proc undo {record} {
  set block [ord::get_db_block]
  switch [lindex $record 0] {
    add {
      lassign $record kind name net loads
      foreach iterm $loads {
        $iterm connect [$block findNet $net]
      }
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy [$block findNet ${name}_clk]
    }
    cut {
      lassign $record kind name master x y input output load
      set net    [odb::dbNet_create $block $output]
      set buffer [odb::dbInst_create $block $master $name]
      $net setSigType CLOCK
      [pin_of $buffer INPUT] connect [$block findNet $input]
      [pin_of $buffer OUTPUT] connect $net
      $load connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    resize {
      lassign $record kind name master
      [$block findInst $name] swapMaster $master
    }
  }
}

# A list of edits made in turn and timed, and undone in reverse
proc make_trial {trial} {
  set records {}
  set nets {}
  foreach edit $trial {
    set record [{*}$edit]
    lappend records $record
    lappend nets {*}[touched $record]
  }
  retime $nets
  return [list $records $nets]
}

proc undo_trial {made} {
  lassign $made records nets
  foreach record [lreverse $records] {
    undo $record
  }
  reestimate $nets
}

# ============================================================================
# Branches
# ============================================================================
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set sinks [find_sinks]
set sum 0.0
set count 0
dict for {name record} $sinks {
  lassign $record iterm group
  if {$group eq "gates"} {
    continue
  }
  set value [latency $iterm]
  if {$value eq ""} {
    utl::error FLW 972 "$name has no clock arrival at $::balance_corner"
  }
  if {$group ne "macros"} {
    set sum [expr {$sum + $value}]
    incr count
  }
}
set target [expr {$sum / $count}]
utl::info FLW 973 [format "Register mean latency %.1f ps at %s" $target $::balance_corner]

# A second pass settles the branches that an edit further up has moved
set added 0
set removed 0
foreach pass {1 2} {
  foreach group [lsort -unique [lmap record [dict values $sinks] {lindex $record 1}]] {
    if {$group eq "gates"} {
      continue
    }
    set goal [expr {$group eq "macros" ? $target + $offset : $target}]
    regsub -all {[^A-Za-z0-9]+} $group _ label

    for {set step 0} {$step < 4} {incr step} {
      set top [group_top $sinks $group]
      if {$top eq ""} {
        utl::warn FLW 974 "No buffer heads the $group branch alone, left as built"
        break
      }
      lassign [group_figures $sinks $group] mean worst_slew
      set error [expr {$mean - $goal}]
      if {abs($error) <= $tolerance} {
        break
      }

      # A trial is a list of edits. Each is made, timed and undone, and the
      # best is made again. A buffer cut from the top of a branch may take one
      # stage more than the error, so it is also tried with the buffer below
      # it resized.
      set buffer [$block findInst $top]
      set trials {}
      foreach master $::balance_masters {
        if {$master ne [$buffer getMaster]} {
          lappend trials [list [list resize_buffer $top $master]]
        }
      }
      set output [[pin_of $buffer OUTPUT] getNet]
      if {$error < 0} {
        foreach master $::balance_masters {
          lappend trials [list [list add_buffer $master balance_${added}_$label [list [pin_of $buffer INPUT]]]]
        }
      } elseif {[load_count $output] == 1} {
        lappend trials [list [list cut_buffer $top]]
        set next [lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
        if {[is_buffer [$block findInst $next]]} {
          foreach master $::balance_masters {
            lappend trials [list [list cut_buffer $top] [list resize_buffer $next $master]]
          }
        }
      }

      set best ""
      set best_error $error
      foreach trial $trials {
        set records [make_trial $trial]
        lassign [group_figures [find_sinks] $group] trial_mean trial_slew
        undo_trial $records
        if {$trial_mean eq "" || $trial_slew > $slew_limit} {
          continue
        }
        set trial_error [expr {$trial_mean - $goal}]
        if {abs($trial_error) < abs($best_error) - 1.0} {
          set best $trial
          set best_error $trial_error
        }
      }
      if {$best eq ""} {
        break
      }
      make_trial $best
      set sinks [find_sinks]
      if {[lindex $best 0 0] eq "add_buffer"} {
        incr added
      } elseif {[lindex $best 0 0] eq "cut_buffer"} {
        incr removed
      }
      utl::info FLW 975 [format "%s branch %+.1f ps from its goal after %s" $group $best_error \
        [join [lmap edit $best {lindex $edit 0}] " and "]]
    }
  }
}

# ============================================================================
# Early sinks
# ============================================================================
# Sinks far ahead of their goal are gathered by the net they hang on, and
# each such set gets one buffer, of the size that brings it nearest
set early {}
dict for {name record} $sinks {
  lassign $record iterm group
  if {$group eq "gates"} {
    continue
  }
  set goal [expr {$group eq "macros" ? $target + $offset : $target}]
  if {[latency $iterm] < $goal - $window} {
    dict lappend early [[$iterm getNet] getName] [list $iterm $goal]
  }
}
dict for {net_name records} $early {
  set loads [lmap record $records {lindex $record 0}]
  set best ""
  set best_error 0.0
  foreach entry $records {
    lassign $entry iterm goal
    set best_error [expr {max($best_error, abs([latency $iterm] - $goal))}]
  }
  set before $best_error
  foreach master $::balance_masters {
    set made [make_trial [list [list add_buffer $master balance_${added}_early $loads]]]
    set worst 0.0
    set worst_slew 0.0
    foreach entry $records {
      lassign $entry iterm goal
      set worst [expr {max($worst, abs([latency $iterm] - $goal))}]
      set worst_slew [expr {max($worst_slew, [slew $iterm])}]
    }
    undo_trial $made
    if {$worst_slew <= $slew_limit && $worst < $best_error - 1.0} {
      set best $master
      set best_error $worst
    }
  }
  if {$best eq ""} {
    utl::info FLW 978 [format "%d early sinks on %s left, %.1f ps from the goal, since no buffer brings them nearer" \
      [llength $loads] $net_name $before]
    continue
  }
  make_trial [list [list add_buffer $best balance_${added}_early $loads]]
  incr added
  utl::info FLW 976 [format "%d early sinks on %s behind a %s, within %.1f ps of the goal" \
    [llength $loads] $net_name [$best getName] $best_error]
}
estimate_parasitics -placement
utl::info FLW 977 "Balancing added $added buffers and removed $removed"
