# ----------------------------------------------------------------------------
# slice_trunk.tcl
# Slice clock trunk balanced against the slices' latency
# ----------------------------------------------------------------------------
# The slices' clock pins, taken off before the tree, are driven from the
# clock port by a trunk: a buffer at the port, repeaters at most
# SLICE_TRUNK_REACH_UM apart up to a buffer at the centre of the slice pins,
# and one buffer beside each slice's clock pin. On T13 the trunk had only
# the port and centre buffers: 178 um of wire gave the centre buffer's input
# 146.8 ps of slew at TT, and its 95 um net to the four pins 134.7 ps, against
# 60 ps. The trunk's arrival plus the clock latency of the
# slice's partial-sum registers must meet the mean arrival at the spine's
# registers, because the partial sums into the F5 add are the top's tightest
# paths. The side that
# arrives early gets delay buffers: the trunk between its two buffers, or the
# register tree between the port and its root.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SLICE_TRUNK_BUFFER)]
set delay_master  [[ord::get_db] findMaster $::env(SLICE_TRUNK_DELAY)]
set corner        $::env(SLICE_TRUNK_CORNER)

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

# Clock latency of the slice's partial-sum registers, in seconds, from the
# file that the slice's view step writes beside its Liberty view
proc slice_latency {file} {
  if {![file exists $file]} {
    utl::error FLW 982 "No port-register latency file $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^launch\s+\d+\s+([0-9.]+)} $text -> mean]} {
    utl::error FLW 985 "No launch line in $file"
  }
  return [expr {$mean * 1e-12}]
}

# ============================================================================
# Trunk
# ============================================================================
set root [[$block findBTerm $::env(SLICE_TRUNK_PORT)] getNet]
set sum_x 0
set sum_y 0
foreach record $::bpu_slice_clocks {
  set box [[[$block findInst [lindex $record 0]] findITerm $::env(SLICE_CLOCK_PIN)] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [llength $::bpu_slice_clocks]}]
set centre_y [expr {$sum_y / [llength $::bpu_slice_clocks]}]
set port_box [[lindex [[$block findBTerm $::env(SLICE_TRUNK_PORT)] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [expr {[$port_box yMax] + 2000}]

set trunk_net [odb::dbNet_create $block slice_clk_trunk]
set slice_net [odb::dbNet_create $block slice_clk]
$trunk_net setSigType CLOCK
$slice_net setSigType CLOCK
new_buffer $buffer_master slice_clk_root $root $trunk_net $port_x $port_y

# Repeaters along the trunk, up the die first and then across
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(SLICE_TRUNK_REACH_UM) * $dbu}]
set rise  [expr {abs($centre_y - $port_y)}]
set run   [expr {abs($centre_x - $port_x)}]
set count [expr {int(ceil(($rise + $run) / double($reach))) - 1}]
set net $trunk_net
for {set index 1} {$index <= $count} {incr index} {
  set along [expr {($rise + $run) * $index / double($count + 1)}]
  if {$along <= $rise} {
    set x $port_x
    set y [expr {$port_y + ($centre_y > $port_y ? $along : -$along)}]
  } else {
    set x [expr {$port_x + ($centre_x > $port_x ? 1 : -1) * ($along - $rise)}]
    set y $centre_y
  }
  set next [odb::dbNet_create $block slice_clk_trunk_$index]
  $next setSigType CLOCK
  new_buffer $buffer_master slice_clk_repeater_$index $net $next $x $y
  set net $next
}
new_buffer $buffer_master slice_clk_centre $net $slice_net $centre_x $centre_y

# One buffer beside each slice's clock pin
foreach record $::bpu_slice_clocks {
  set pin [[$block findInst [lindex $record 0]] findITerm $::env(SLICE_CLOCK_PIN)]
  set box [$pin getBBox]
  set slice_box [[$block findInst [lindex $record 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Just outside the slice, on the side of the pin
  if {abs($x - [$slice_box xMax]) < abs($x - [$slice_box xMin])} {
    set x [expr {[$slice_box xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$slice_box xMin] - 4 * $dbu}]
  }
  set leaf [odb::dbNet_create $block slice_clk_[lindex $record 0]]
  $leaf setSigType CLOCK
  new_buffer $buffer_master slice_clk_buffer_[lindex $record 0] $slice_net $leaf $x $y
  $pin connect $leaf
}
utl::info FLW 987 "Slice trunk: $count repeaters and [llength $::bpu_slice_clocks] pin buffers"

# ============================================================================
# Balance
# ============================================================================
set latency   [slice_latency $::env(SLICE_TRUNK_LATENCY)]
set step      [expr {$::env(SLICE_TRUNK_STEP_PS) * 1e-12}]
set tolerance [expr {$::env(SLICE_TRUNK_TOLERANCE_PS) * 1e-12}]
set inserted  0
set previous  ""
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set register [expr {[mean_clock_arrival clk $corner] * 1e-12}]
  set arrivals {}
  foreach record $::bpu_slice_clocks {
    set pin [sta::find_pin "[lindex $record 0]/$::env(SLICE_CLOCK_PIN)"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend arrivals [dict get $times clk $corner]
  }
  set trunk [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [expr {$trunk + $latency - $register}]
  utl::info FLW 983 [format "Round %d: slice pins %.1f ps + latency %.1f ps against registers %.1f ps, off by %.1f ps" \
    $round [expr {$trunk * 1e12}] [expr {$latency * 1e12}] [expr {$register * 1e12}] [expr {$offset * 1e12}]]

  # The delay of one buffer is measured on the previous round's insertion
  if {$previous ne ""} {
    lassign $previous last_offset last_count
    set step [expr {max(abs($offset - $last_offset) / $last_count, 5e-12)}]
  }
  if {abs($offset) <= $tolerance} {
    break
  }
  set count [expr {max(1, int(abs($offset) / $step))}]
  set previous [list $offset $count]

  if {$offset < 0} {
    # Slices early: delay the trunk before its centre buffer
    set centre [$block findInst slice_clk_centre]
    set net [[$centre findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set next [odb::dbNet_create $block slice_clk_delay_$inserted]
      $next setSigType CLOCK
      [$centre findITerm A] disconnect
      new_buffer $delay_master slice_clk_delay_buffer_$inserted $net $next $x $y
      [$centre findITerm A] connect $next
      set net $next
      incr inserted
    }
  } else {
    # Registers early: delay the register tree between the port and its root
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "slice_clk_root"} {
        lappend loads $iterm
      }
    }
    set net [odb::dbNet_create $block register_clk_delay_$inserted]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    set input $root
    for {set index 0} {$index < $count} {incr index} {
      if {$index == $count - 1} {
        set output $net
      } else {
        set output [odb::dbNet_create $block register_clk_delay_[expr {$inserted + 1}]_in]
        $output setSigType CLOCK
      }
      new_buffer $delay_master register_clk_delay_buffer_$inserted $input $output $port_x $port_y
      set input $output
      incr inserted
    }
  }
}
if {abs($offset) > $tolerance} {
  utl::warn FLW 986 [format "Slice trunk still off by %.1f ps" [expr {$offset * 1e12}]]
}
utl::info FLW 984 "Slice trunk balanced with $inserted delay buffers"
