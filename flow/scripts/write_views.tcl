# ----------------------------------------------------------------------------
# write_views.tcl
# Timing view of a finished block at one corner
# ----------------------------------------------------------------------------
# Run with CORNERS set to one corner. With several corners loaded, the fast
# view was written with the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 971 "write_views.tcl takes one corner, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A stage before routing gives estimated wires, for a top that starts early
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The top adds its own tree's latency
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if {[env_var_equals VIEW_LEF 1]} {
  # Each occupied layer's obstruction is the bounding box of its shapes,
  # which moved with the repair stage (V4's base and V4b's repaired views
  # differed by 72 nm at the south edge), so that the top's inputs changed
  # with every repair or ECO of the slice. Each obstruction is widened to
  # the die outline: the layers, pins and size stay those of the layout.
  set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}]]

  # A keep-out that the layout leaves free, such as the top's droop-monitor
  # corner, stays out of the widened obstruction, so that the chip sees it.
  # It is taken from the block's own obstructions of at least 10 um a side.
  set keepouts [dict create]
  if {[env_var_equals VIEW_LEF_KEEPOUT 1]} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getDX] >= 10 * $dbu && [$box getDY] >= 10 * $dbu} {
        dict lappend keepouts [[$box getTechLayer] getName] \
          [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
      }
    }
    if {[dict size $keepouts] == 0} {
      utl::error FLW 977 "VIEW_LEF_KEEPOUT is set, and the block has no keep-out obstruction"
    }
  }
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
    die_x0 die_y0 die_x1 die_y1

  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set inside 0
  set widened 0
  set layer ""
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent] && [dict exists $keepouts $layer]} {
      if {[llength [dict get $keepouts $layer]] != 1} {
        utl::error FLW 978 "More than one keep-out on $layer"
      }
      lassign [lindex [dict get $keepouts $layer] 0] x0 y0 x1 y1
      set pieces [list [list $die_x0 $die_y0 $die_x1 $y0] [list $die_x0 $y1 $die_x1 $die_y1] \
                       [list $die_x0 $y0 $x0 $y1] [list $x1 $y0 $die_x1 $y1]]
      set rects {}
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          lappend rects [format "%sRECT  %g %g %g %g ;" $indent $px0 $py0 $px1 $py1]
        }
      }
      set line [join $rects "\n"]
      incr widened
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr widened
    } elseif {$inside} {
      utl::error FLW 974 "Unexpected obstruction line in $lef: $line"
    }
    lappend out $line
  }
  if {$widened == 0} {
    utl::error FLW 975 "No obstruction in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  utl::info FLW 976 "$widened obstruction rectangles widened to the die outline"
}

# ============================================================================
# Port-register latency
# ============================================================================
# The top balances its trunk on the clock latency of the registers that
# launch the partial sums and capture the stack, which the Liberty view
# folds into its arcs. The count, mean, least and greatest of each set are
# written in ps.
if {[info exists ::env(VIEW_PORT_INPUTS)]} {
  source /opt/signoff/sdc.tcl
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set corner [lindex $::env(CORNERS) 0]
  sta::worst_slack_cmd max

  set sets [dict create \
    launch  [get_fanin -to [get_ports $::env(VIEW_PORT_OUTPUTS)] -flat -startpoints_only -only_cells] \
    capture [get_fanout -from [get_ports $::env(VIEW_PORT_INPUTS)] -flat -endpoints_only -only_cells]]
  set channel [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.latency w]
  dict for {name insts} $sets {
    set times {}
    foreach inst $insts {
      if {![dict exists $registers [get_full_name $inst]]} {
        continue
      }
      foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival clk $corner]} {
          lappend times [expr {[dict get $arrival clk $corner] * 1e12}]
        }
      }
    }
    if {[llength $times] == 0} {
      utl::error FLW 972 "No $name registers at the ports of $::env(DESIGN_NAME)"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts $channel [format "%s %d %.1f %.1f %.1f" $name [llength $times] $mean $least $most]
    utl::info FLW 973 [format "%s registers: %d, latency %.1f ps mean, %.1f to %.1f ps at %s" \
      $name [llength $times] $mean $least $most $corner]
  }
  close $channel
}
