# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------------
# SCAN_CHAINS lists INDEX:CLOCK for every chain, which runs from
# SCAN_IN_PORT[INDEX] to SCAN_OUT_PORT[INDEX]. Where the netlist drives that
# output from a hardened block's SCAN_OUT_PORT[k] pin, the chain runs through
# the block's chain k, and this level's part of it ends at the block's tied
# SCAN_IN_PORT[k] pin. SCAN_BLOCK_FLOPS gives the length of a block's chain.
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
set block_flops   [expr {[info exists ::env(SCAN_BLOCK_FLOPS)] ? $::env(SCAN_BLOCK_FLOPS) : ""}]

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

# Driver of a load through buffers, and the load that it drives
proc source_of {load} {
  set net [$load getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    set net [$load getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  }
  return [list $driver $load]
}

# Moves a load that the netlist ties off, or the buffer in front of it, onto
# the chain net. A tie left without loads goes.
proc untie {load net tie_masters} {
  lassign [source_of $load] driver load
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
    return ""
  }
  set tied [$load getNet]
  $load disconnect
  $load connect $net
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied
  }
  return $load
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Chain ends
# ============================================================================
set chains_of {}
set end_of    {}
set inner_of  {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains_of $clock $index

  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 934 "No port $::env(SCAN_OUT_PORT)\[$index\]"
  }
  lassign [source_of $out_port] driver
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    dict set end_of $index [list port $out_port [$out_port getName]]
    continue
  }

  set inst [$driver getInst]
  set pin_name [[$driver getMTerm] getName]
  if {![regexp {^(.*)\[(\d+)\]$} $pin_name -> bus inner] || $bus ne $::env(SCAN_OUT_PORT)} {
    utl::error FLW 935 "[$out_port getName] is driven by [$inst getName]/$pin_name"
  }
  set pin [$inst findITerm "$::env(SCAN_IN_PORT)\[$inner\]"]
  if {$pin eq "NULL"} {
    utl::error FLW 936 "[$inst getName] has no pin $::env(SCAN_IN_PORT)\[$inner\]"
  }
  if {$block_flops eq ""} {
    utl::error FLW 937 "Chain $index runs through [$inst getName], and SCAN_BLOCK_FLOPS is not set"
  }
  dict set end_of   $index [list pin $pin "[$inst getName]/$::env(SCAN_IN_PORT)\[$inner\]"]
  dict set inner_of $index "[$inst getName]/$inner"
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
  # Shares
  # ==========================================================================
  # Block chains count into the clock's total, and each chain in list order
  # takes an even share of what is left. A chain through a block gets its
  # share less the block's flops from this level.
  set total [llength $ordered]
  foreach index $indices {
    if {[dict exists $inner_of $index]} {
      incr total $block_flops
    }
  }
  set remaining [llength $indices]
  set length_of {}
  foreach index $indices {
    set share [expr {$total / $remaining}]
    set length $share
    if {[dict exists $inner_of $index]} {
      set length [expr {$share - $block_flops}]
    }
    if {$length < 0} {
      utl::error FLW 938 "Chain $index: [dict get $inner_of $index] holds more than an even share of $share flops"
    }
    dict set length_of $index $length
    incr total -$share
    incr remaining -1
  }

  # The serpentine is cut in the order of the chain ends from south to north,
  # so that a segment ends near its block's pin and a chain back to a south
  # port stays in the south
  set keyed {}
  foreach index $indices {
    lappend keyed [list $index [centre_y [[lindex [dict get $end_of $index] 1] getBBox]]]
  }
  set pieces [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]

  # ==========================================================================
  # Chains
  # ==========================================================================
  set first 0
  foreach index $pieces {
    set count [dict get $length_of $index]
    set chain [lrange $ordered $first [expr {$first + $count - 1}]]
    incr first $count

    # A chain or segment that ends on a synchronizer's first stage would break
    # the crossing check, so the nearest other flop moves to the end
    if {$avoid_last ne "" && [llength $chain] > 1 && [string match $avoid_last [[lindex $chain end] getName]]} {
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
    if {$in_port eq "NULL"} {
      utl::error FLW 939 "No port $::env(SCAN_IN_PORT)\[$index\]"
    }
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

    # The block's scan input or the scan output port, in place of the tie that
    # the RTL left on it
    lassign [dict get $end_of $index] kind end name
    set load [untie $end $net $tie_masters]
    if {$load eq ""} {
      utl::error FLW 932 "$name is not driven by a tie"
    }
    if {$kind eq "port" && $load eq $end} {
      set buffer [port_buffer $block $buffer_master "scan_out_buffer_$index" [pin_location $end $core]]
      $end disconnect
      [$buffer findITerm $buffer_in] connect $net
      set net [odb::dbNet_create $block "scan_out_buffered_$index"]
      [$buffer findITerm $buffer_out] connect $net
      $end connect $net
    }

    set last [expr {[llength $chain] ? [[lindex $chain end] getName] : "none"}]
    if {[dict exists $inner_of $index]} {
      utl::info FLW 933 [format "Chain %d on %s: %d flops, then %s, last %s" $index $clock \
        [llength $chain] [dict get $inner_of $index] $last]
    } else {
      utl::info FLW 933 [format "Chain %d on %s: %d flops, last %s" $index $clock [llength $chain] $last]
    }
  }
}
