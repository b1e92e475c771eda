# ----------------------------------------------------------------------------
# eco_diff_spare_fold.tcl
# Good ECO: spare XOR2 gates fold in taken bits
# ----------------------------------------------------------------------------
# Reads ODB_FILE and writes CASE_ODB, on which the ECO diff must pass. In
# every position a spare XOR2 of the nearest group goes between f2_row[6]
# (store_entries[8p + 6]) and its loads, with the taken bit
# (store_entries[8p + 7]) on its second input. A resizer buffer on a
# column-sum register output, a filler taken out beside it and a net that
# lost its routing stand for the repair, fill and routing that follow.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set positions 20

proc drop_routing {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Free XOR2 gates of each spare group
set groups {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {[regexp {^spare_(\d+)_XOR2x1_\d+$} $inst -> group]} {
    dict lappend groups $group [$block findInst $inst]
  }
}

# ============================================================================
# Fold of each position
# ============================================================================
for {set position 0} {$position < $positions} {incr position} {
  set row_net   [$block findNet "store_entries\\\[[expr {8 * $position + 6}]\\\]"]
  set taken_net [$block findNet "store_entries\\\[[expr {8 * $position + 7}]\\\]"]
  if {$row_net eq "NULL" || $taken_net eq "NULL" || [$row_net getFirstOutput] eq "NULL"} {
    error "position $position has no driven row bit 6 or no taken bit"
  }
  lassign [[[$row_net getFirstOutput] getInst] getLocation] x y

  # Nearest group that has a gate left
  set best ""
  dict for {group gates} $groups {
    if {[llength $gates] == 0} {
      continue
    }
    lassign [[lindex $gates 0] getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare XOR2 left for position $position"
  }
  set gates [dict get $groups $best]
  set xor [lindex $gates 0]
  dict set groups $best [lrange $gates 1 end]

  set folded [odb::dbNet_create $block "eco_row6_$position"]
  foreach iterm [$row_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $folded
    }
  }
  # The spares and their tie nets are kept from the repair by dont_touch
  set tie_net [[$xor findITerm A] getNet]
  $xor setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach {pin net} [list A $row_net B $taken_net Y $folded] {
    [$xor findITerm $pin] disconnect
    [$xor findITerm $pin] connect $net
  }
  foreach net [list $row_net $taken_net $tie_net] {
    drop_routing $net
  }
  puts "position $position: [$xor getName] drives [$folded getName] from [$row_net getName] and [$taken_net getName]"
}

# ============================================================================
# Repair, fill and routing
# ============================================================================
set register [$block findInst {f4_column_sum\[0\]\[0\]$_DFF_P_}]
set sum_net [[$register findITerm QN] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] rebuffer90000]
set buffered [odb::dbNet_create $block net90000]
foreach iterm [$sum_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    $iterm disconnect
    $iterm connect $buffered
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [$buffer getName]"
    break
  }
}
[$buffer findITerm A] connect $sum_net
[$buffer findITerm Y] connect $buffered
lassign [$register getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
global_connect
drop_routing $sum_net

set nearest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] filler_x filler_y
  set distance [expr {abs($filler_x - $x) + abs($filler_y - $y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
puts "filler [$nearest getName] taken out"
odb::dbInst_destroy $nearest

set neighbour [[$register findITerm D] getNet]
drop_routing $neighbour
puts "routing of [$neighbour getName] taken up"

write_db $::env(CASE_ODB)
