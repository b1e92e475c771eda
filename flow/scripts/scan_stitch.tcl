# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------------
# SCAN_CHAINS lists INDEX:CLOCK for every chain. The scan flops of a clock
# are ordered along serpentine bands and shared out among its chains, and
# chain INDEX runs from SCAN_IN_PORT[INDEX] to SCAN_OUT_PORT[INDEX].
set block [ord::get_db_block]
set core  [$block getCoreArea]

set scan_prefixes {}
foreach {plain scan} $::env(SCAN_SWAP) {
  lappend scan_prefixes $scan
}
lassign $::env(SCAN_PORT_BUFFER) buffer_name buffer_in buffer_out
set buffer_master [[ord::get_db] findMaster $buffer_name]
set tie_masters   [list [lindex $::env(TIE_LOW_CELL) 0] [lindex $::env(TIE_HIGH_CELL) 0]]
set avoid_last    [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : ""}]

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [[$iterm getInst] getBlock]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {block master name location} {
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Nearest core point to a pin, where its port buffer is placed
proc pin_location {bterm core} {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# ============================================================================
# Flops by clock
# ============================================================================
set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_of $clock $index
}

set rows       [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]

dict for {clock indices} $chains_of {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    foreach prefix $scan_prefixes {
      if {[string match ${prefix}* $master]} {
        lappend flops $inst
        break
      }
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 931 "No scan flop on clock $clock"
  }

  # Bands of about sqrt(2 A / n), the usual width for a strip tour, in rows
  set band [expr {sqrt(2.0 * [$core dx] * [$core dy] / [llength $flops])}]
  set band [expr {max(1, round($band / $row_height)) * $row_height}]

  # Even bands run west from the east edge, odd bands east
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set number [expr {($y - [$core yMin]) / $band}]
    lappend keyed [list $number [expr {$number % 2 ? $x : -$x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # ==========================================================================
  # Chains
  # ==========================================================================
  set count [llength $indices]
  set total [llength $ordered]
  set first 0
  foreach index $indices {
    set last [expr {$first + ($total - $first) / $count - 1}]
    incr count -1
    set chain [lrange $ordered $first $last]
    set first [expr {$last + 1}]

    # A chain that ends on a synchronizer's first stage would break the
    # crossing check, so the nearest other flop moves to the end
    if {$avoid_last ne "" && [string match $avoid_last [[lindex $chain end] getName]]} {
      for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
        if {![string match $avoid_last [[lindex $chain $position] getName]]} {
          set moved [lindex $chain $position]
          set chain [lreplace $chain $position $position]
          lappend chain $moved
          break
        }
      }
    }

    # Scan input, behind its own buffer when the port drives nothing yet
    set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$index\]"]
      $in_port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      set buffer [port_buffer $block $buffer_master "scan_in_buffer_$index" [pin_location $in_port $core]]
      [$buffer findITerm $buffer_in] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$buffer findITerm $buffer_out] connect $net
    } elseif {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set net [output_net [[[lindex $loads 0] getInst] getFirstOutput]]
    }

    # Flops in order
    foreach inst $chain {
      [$inst findITerm $::env(SCAN_IN_PIN)] connect $net
      set net [output_net [$inst findITerm $::env(SCAN_OUT_PIN)]]
    }

    # Scan output, in place of the tie that the RTL left on it
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    set load $out_port
    set tied [$out_port getNet]
    set driver [expr {$tied eq "NULL" ? "NULL" : [$tied getFirstOutput]}]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      set tied [$load getNet]
      set driver [$tied getFirstOutput]
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
      utl::error FLW 932 "[$out_port getName] is not driven by a tie"
    }
    $load disconnect
    $load connect $net
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tied
    }
    if {$load eq $out_port} {
      set buffer [port_buffer $block $buffer_master "scan_out_buffer_$index" [pin_location $out_port $core]]
      $out_port disconnect
      [$buffer findITerm $buffer_in] connect $net
      set net [odb::dbNet_create $block "scan_out_buffered_$index"]
      [$buffer findITerm $buffer_out] connect $net
      $out_port connect $net
    }

    utl::info FLW 933 [format "Chain %d on %s: %d flops, last %s" $index $clock \
      [llength $chain] [[lindex $chain end] getName]]
  }
}
