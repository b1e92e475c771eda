# ----------------------------------------------------------------------------
# spare_gates.tcl
# Tied spare gates beside each macro column
# ----------------------------------------------------------------------------
# Macros of SPARE_ANCHOR_MASTER that share an x position form a column. Its
# spares are placed at the mean location of the cells that drive the column's
# SPARE_ANCHOR_PINS, SPARE_COUNT of each master in SPARE_CELLS.
set db    [ord::get_db]
set block [ord::get_db_block]

set tie_master [$db findMaster [lindex $::env(TIE_LOW_CELL) 0]]
set tie_pin    [lindex $::env(TIE_LOW_CELL) 1]

proc is_repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# ============================================================================
# Columns and their anchors
# ============================================================================
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SPARE_ANCHOR_MASTER)} {
    dict lappend columns [lindex [$inst getLocation] 0] $inst
  }
}
if {[dict size $columns] == 0} {
  utl::error FLW 941 "No $::env(SPARE_ANCHOR_MASTER) instance for the spare gates"
}

# Columns are numbered from the east edge
set spares   {}
set tie_nets {}
set group    0
foreach x [lsort -integer -decreasing [dict keys $columns]] {
  set sum_x 0
  set sum_y 0
  set drivers 0
  foreach macro [dict get $columns $x] {
    foreach iterm [$macro getITerms] {
      if {![string match $::env(SPARE_ANCHOR_PINS) [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }

      # Repair buffers stand anywhere on the wire, so the anchor is the gate
      # behind them
      while {[is_repeater [$driver getInst]]} {
        set upstream "NULL"
        foreach pin [[$driver getInst] getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            set upstream [[$pin getNet] getFirstOutput]
          }
        }
        if {$upstream eq "NULL"} {
          break
        }
        set driver $upstream
      }
      set box [[$driver getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr drivers
    }
  }
  if {$drivers == 0} {
    utl::error FLW 942 "Column $group has no placed driver on $::env(SPARE_ANCHOR_PINS)"
  }
  set center_x [expr {$sum_x / $drivers}]
  set center_y [expr {$sum_y / $drivers}]

  # ==========================================================================
  # Spares
  # ==========================================================================
  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setLocation $center_x $center_y
  $tie setPlacementStatus PLACED
  lappend spares $tie

  set added 0
  foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 943 "No spare master $name"
    }
    for {set copy 0} {$copy < $::env(SPARE_COUNT)} {incr copy} {
      set spare [odb::dbInst_create $block $master "spare_${group}_[lindex [split $name _] 0]_$copy"]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setLocation $center_x [expr {$center_y + $added * [$master getHeight]}]
      $spare setPlacementStatus PLACED
      lappend spares $spare
      incr added
    }
  }

  lappend tie_nets $tie_net

  utl::info FLW 944 [format "Spare group %d: %d gates at %.2f %.2f um" $group $added \
    [expr {double($center_x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($center_y) / [$block getDbUnitsPerMicron]}]]
  incr group
}

# Supplies first, because global_connect skips dont_touch cells
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
