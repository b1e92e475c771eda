# ----------------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------
# Sourced after the tree is built, once the constraints are read again and
# the clocks propagate, and before timing repair.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set scan_prefixes {}
foreach {plain scan} $::env(SCAN_SWAP) {
  lappend scan_prefixes $scan
}
set avoid_last [expr {[info exists ::env(SCAN_AVOID_LAST)] ? $::env(SCAN_AVOID_LAST) : ""}]
set block_pin  "^$::env(SCAN_IN_PORT)\\\[\\d+\\\]\$"

# Arrivals within this many ps count as equal, so that location decides.
# Between leaves, each ps of arrival given up on a free step weighs as much
# as 1 um of link, and each ps of skew on a step that is not free as 10 um.
set tie_ps      2.0
set drop_weight 1.0
set skew_weight 10.0

# A longer link slows the functional paths from the flop's scan output, by
# up to about 1.5 ps per um on an SDFHx1 at SS (seen on the tree of run S6),
# so a link may grow by the setup slack at that output over 2 ps/um only.
set setup_ps_per_um 2.0

# Links over 60 um are avoided wherever the order allows, which keeps an
# SDFHx1 or a port buffer well inside the 320 ps slew limit (134 um of link
# gave 345 ps on the tree of run T8)
set link_cap_um 60.0

# Clock data and link limits of the scan flops, shared by the procedures
namespace eval scan_reorder {
  variable early        {}
  variable late         {}
  variable leaf_of      {}
  variable leaf_path    {}
  variable pin_times    {}
  variable timing_reach {}
  variable span_limit   {}
  variable end_reach    {}
}

proc scan_reorder::is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc scan_reorder::is_scan_flop {master prefixes} {
  foreach prefix $prefixes {
    if {[string match ${prefix}* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_reorder::centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_reorder::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The one scan target that a net reaches through buffers: a scan flop's scan
# input, the scan output port or a hardened block's scan input. Returns the
# kind, the target, the load on the net that leads to it and the buffers on
# the way.
proc scan_reorder::chain_target {net out_port prefixes block_pin} {
  set found   {}
  set buffers {}
  set queue   [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net entry
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        lappend found [list end $bterm [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set first  [expr {$entry eq "" ? $iterm : $entry}]
      if {[$master isBlock]} {
        if {[regexp $block_pin $pin]} {
          lappend found [list end $iterm $first]
        }
      } elseif {$pin eq $::env(SCAN_IN_PIN) && [scan_reorder::is_scan_flop $master $prefixes]} {
        lappend found [list flop $iterm $first]
      } elseif {[scan_reorder::is_buffer $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend buffers $inst
          lappend queue [list [$output getNet] $first]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    return [list [llength $found] {}]
  }
  return [list 1 [concat [lindex $found 0] [list $buffers]]]
}

# The pin to move when a chain gets a new last flop: going back from the end
# through buffers that drive nothing else. A buffer that also drives
# functional loads stays on its flop. Moving its input instead carried those
# loads over to the new last flop on the tree of run V4, which sign-off's
# equivalence check found.
proc scan_reorder::exclusive_entry {target} {
  set pin $target
  while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return $pin
    }
    set driver ""
    set loads  [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![scan_reorder::is_buffer [$driver getInst]]} {
      return $pin
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return $pin
    }
    set pin $input
  }
}

# Flops of a chain from its scan input port to its end, with the net that
# drives the first scan input and the load that leads to the end
proc scan_reorder::walk_chain {block index prefixes block_pin} {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    utl::error FLW 1991 "Chain $index: no net on $::env(SCAN_IN_PORT)\[$index\]"
  }
  set out_port "$::env(SCAN_OUT_PORT)\[$index\]"
  set net      [$in_port getNet]
  set flops    {}
  set seen     {}
  set buffers  {}
  set head     ""
  set after    [$in_port getName]
  while {1} {
    lassign [scan_reorder::chain_target $net $out_port $prefixes $block_pin] count target
    if {$count != 1} {
      utl::error FLW 1992 "Chain $index: $count scan targets after $after, where one was expected"
    }
    lassign $target kind pin entry link_buffers
    lappend buffers {*}$link_buffers
    if {$kind eq "end"} {
      set entry [scan_reorder::exclusive_entry $pin]
      break
    }
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 1993 "Chain $index: [$inst getName] is reached twice"
    }
    dict set seen [$inst getName] 1
    if {$head eq ""} {
      set head [$pin getNet]
    }
    lappend flops $inst
    set net [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1994 "Chain $index: $::env(SCAN_OUT_PIN) of [$inst getName] drives nothing"
    }
    set after [$inst getName]
  }
  if {$head eq ""} {
    set head [$in_port getNet]
  }
  return [list $flops $head $entry $buffers]
}

# Wire of a chain as the sum of its links' Manhattan lengths, in um
proc scan_reorder::chain_wire {flops head entry micron} {
  set driver [$head getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$head getBTerms] 0]
  }
  set from  [scan_reorder::centre $driver]
  set total 0
  foreach inst $flops {
    set total [expr {$total + [scan_reorder::distance $from [scan_reorder::centre [$inst findITerm $::env(SCAN_IN_PIN)]]]}]
    set from  [scan_reorder::centre [$inst findITerm $::env(SCAN_OUT_PIN)]]
  }
  set total [expr {$total + [scan_reorder::distance $from [scan_reorder::centre $entry]]}]
  return [expr {double($total) / $micron}]
}

# Early and late arrival in ps of the rising clock at a pin, at one corner,
# and the clock path of the early arrival from the root
proc scan_reorder::clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  set path_pins {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} {
        continue
      }
      if {$path_corner ne $corner || $path_clock ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $times $side] || [tcl::mathfunc::$side $time [dict get $times $side]] == $time} {
        dict set times $side $time
        if {$side eq "min"} {
          set path_pins [lreverse [$path pins]]
        }
      }
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return {}
  }
  return [list [dict get $times min] [dict get $times max] $path_pins]
}

# ============================================================================
# Chains as stitched
# ============================================================================
set chains {}
foreach item $::env(SCAN_CHAINS) {
  lassign [split $item :] index clock
  lassign [scan_reorder::walk_chain $block $index $scan_prefixes $block_pin] flops head entry buffers
  dict set chains $index [dict create clock $clock flops $flops head $head entry $entry buffers $buffers \
    wire [scan_reorder::chain_wire $flops $head $entry $micron]]
}

# Every scan flop of each clock sits on exactly one of its chains
set on_chain {}
dict for {index chain} $chains {
  foreach inst [dict get $chain flops] {
    if {[dict exists $on_chain [$inst getName]]} {
      utl::error FLW 1995 "[$inst getName] is on chains [dict get $on_chain [$inst getName]] and $index"
    }
    dict set on_chain [$inst getName] $index
  }
}

# Clock pins of the scan flops, and the leaf net on each
sta::worst_slack_cmd min
set clock_pin {}
set leaf_of   {}
foreach clock [lsort -unique [lmap {index chain} $chains {dict get $chain clock}]] {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {![scan_reorder::is_scan_flop [$inst getMaster] $scan_prefixes]} {
      continue
    }
    if {![dict exists $on_chain [$inst getName]]} {
      utl::error FLW 1996 "[$inst getName] on $clock is on no chain"
    }
    dict set clock_pin [$inst getName] $pin
    dict set leaf_of   [$inst getName] [[$iterm getNet] getName]
  }
}
dict for {index chain} $chains {
  foreach inst [dict get $chain flops] {
    if {![dict exists $clock_pin [$inst getName]]} {
      utl::error FLW 1997 "Chain $index: [$inst getName] is not clocked by [dict get $chain clock]"
    }
  }
}

# Reach of each flop's link, from its length as stitched and its setup slack
sta::worst_slack_cmd max
set output_slack {}
foreach clock [lsort -unique [lmap {index chain} $chains {dict get $chain clock}]] {
  foreach pin [all_registers -clock $clock -output_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] eq $::env(SCAN_OUT_PIN)} {
      dict set output_slack [[$iterm getInst] getName] [get_property $pin slack_max]
    }
  }
}
set timing_reach {}
set span_limit   {}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set loads [lmap inst [lrange $flops 1 end] {$inst findITerm $::env(SCAN_IN_PIN)}]
  lappend loads [dict get $chain entry]
  foreach inst $flops load [lrange $loads 0 [llength $flops]-1] {
    set length [scan_reorder::distance [scan_reorder::centre [$inst findITerm $::env(SCAN_OUT_PIN)]] \
                  [scan_reorder::centre $load]]
    set slack 1e6
    if {[dict exists $output_slack [$inst getName]] && [string is double -strict [dict get $output_slack [$inst getName]]]} {
      set slack [expr {min(1e6, [dict get $output_slack [$inst getName]])}]
    }
    dict set timing_reach [$inst getName] [expr {$length + max(0.0, $slack) / $setup_ps_per_um * $micron}]
    dict set span_limit   [$inst getName] [expr {max($length, $link_cap_um * $micron)}]
  }
}

# The end of a chain takes no link longer than its last flop as stitched
# reached, because the scan output's own budget sits in that flop's slack
set end_reach {}
dict for {index chain} $chains {
  if {[llength [dict get $chain flops]]} {
    dict set end_reach [dict get $chain entry] [dict get $timing_reach [[lindex [dict get $chain flops] end] getName]]
  }
}
foreach name {timing_reach span_limit end_reach} {
  set scan_reorder::$name [set $name]
}

# ============================================================================
# Clock arrivals
# ============================================================================
# Hold is tightest where the tree is fastest, so arrivals are read at the
# corner whose early arrival is the least.
set first ""
dict for {index chain} $chains {
  if {$first eq "" && [llength [dict get $chain flops]]} {
    set first [lindex [dict get $chain flops] 0]
    set first_clock [dict get $chain clock]
  }
}
set corner ""
if {$first ne ""} {
  set vertex [lindex [[dict get $clock_pin [$first getName]] vertices] 0]
  set paths  [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name clock] && $clock eq $first_clock
        && ($corner eq "" || [$path arrival] < $least)} {
      set corner $name
      set least  [$path arrival]
    }
  }
  $paths finish
  if {$corner eq ""} {
    utl::error FLW 1998 "No propagated clock arrival at [$first getName]; reorder after the tree"
  }
}

# Per flop the early and late arrival, and per leaf the clock path pins
set early {}
set late  {}
set pin_times {}
set leaf_path {}
dict for {index chain} $chains {
  set clock [dict get $chain clock]
  foreach inst [dict get $chain flops] {
    set name [$inst getName]
    set times [scan_reorder::clock_arrival [dict get $clock_pin $name] $clock $corner]
    if {$times eq ""} {
      utl::error FLW 1998 "No propagated clock arrival at $name at $corner; reorder after the tree"
    }
    lassign $times min max path_pins
    dict set early $name $min
    dict set late  $name $max
    set leaf [dict get $leaf_of $name]
    if {[dict exists $leaf_path $leaf]} {
      continue
    }
    set names {}
    foreach pin $path_pins {
      set pin_name [get_full_name $pin]
      lappend names $pin_name
      if {![dict exists $pin_times $pin_name]} {
        set pin_arrival [scan_reorder::clock_arrival $pin $clock $corner]
        if {$pin_arrival eq ""} {
          utl::error FLW 1998 "No propagated clock arrival at $pin_name at $corner"
        }
        dict set pin_times $pin_name [lrange $pin_arrival 0 1]
      }
    }
    dict set leaf_path $leaf $names
  }
}
foreach name {early late leaf_of leaf_path pin_times tie_ps drop_weight skew_weight link_cap_um micron} {
  set scan_reorder::$name [set $name]
}

# Late capture less early launch, less the credit for the clock path that
# both flops share. Hold on the link from one to the other loses this much.
proc scan_reorder::step_skew {from to} {
  variable early
  variable late
  variable leaf_of
  variable leaf_path
  variable pin_times
  set shared ""
  foreach a [dict get $leaf_path [dict get $leaf_of $from]] b [dict get $leaf_path [dict get $leaf_of $to]] {
    if {$a ne $b} {
      break
    }
    set shared $a
  }
  set credit 0.0
  if {$shared ne ""} {
    lassign [dict get $pin_times $shared] shared_early shared_late
    set credit [expr {$shared_late - $shared_early}]
  }
  return [expr {[dict get $late $to] - [dict get $early $from] - $credit}]
}

proc scan_reorder::place_of {inst} {
  return [scan_reorder::centre [$inst findITerm $::env(SCAN_IN_PIN)]]
}

# Cost of a link from one flop to the next, or to the chain's end when there
# is none: 10 beyond the flop's reach, 1 over the cap only, else 0
proc scan_reorder::link_cost {from to entry} {
  variable timing_reach
  variable span_limit
  variable end_reach
  set timing [dict get $timing_reach [$from getName]]
  if {$to eq ""} {
    set target [scan_reorder::centre $entry]
    set timing [expr {min($timing, [dict get $end_reach $entry])}]
  } else {
    set target [scan_reorder::place_of $to]
  }
  set length [scan_reorder::distance [scan_reorder::centre [$from findITerm $::env(SCAN_OUT_PIN)]] $target]
  if {$length > $timing} {
    return 10
  }
  return [expr {$length > [dict get $span_limit [$from getName]] ? 1 : 0}]
}

proc scan_reorder::reaches {from to} {
  return [expr {$from eq "" || [scan_reorder::link_cost $from $to ""] == 0}]
}

proc scan_reorder::reaches_end {from entry} {
  return [expr {[scan_reorder::link_cost $from "" $entry] == 0}]
}

proc scan_reorder::order_cost {order entry} {
  set cost 0
  foreach from $order to [concat [lrange $order 1 end] [list ""]] {
    incr cost [scan_reorder::link_cost $from $to $entry]
  }
  return $cost
}

# The last flop of a leaf's order moved in front of the flop nearest to it
proc scan_reorder::tuck {part} {
  set moved [lindex $part end]
  set part  [lrange $part 0 end-1]
  set best  0
  set best_gap ""
  for {set position 0} {$position < [llength $part]} {incr position} {
    set gap [scan_reorder::distance [scan_reorder::place_of $moved] [scan_reorder::place_of [lindex $part $position]]]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $position
      set best_gap $gap
    }
  }
  return [linsert $part $best $moved]
}

# Leaf changes of an order, the steps whose skew exceeds a tie, and the worst
proc scan_reorder::order_steps {flops tie_ps} {
  variable leaf_of
  set later 0
  set worst 0.0
  set changes 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    set skew [scan_reorder::step_skew [$from getName] [$to getName]]
    if {$skew > $tie_ps} {
      incr later
    }
    set worst [expr {max($worst, $skew)}]
    if {[dict get $leaf_of [$from getName]] ne [dict get $leaf_of [$to getName]]} {
      incr changes
    }
  }
  return [list $changes $later $worst]
}

# ============================================================================
# New order
# ============================================================================
# The chain starts at the latest leaf near its scan input. Within a leaf the flops go from the
# latest to the earliest arrival, the nearest among equal arrivals first.
# The next leaf is one whose latest flop is clocked no later than the last
# flop, after the credit, chosen by link length and the arrival given up.
# Where no leaf is free, the skew counts too, and that link will take hold
# buffers. Every choice stays within the last flop's reach where it can.
proc scan_reorder::leaf_order {flops last position tie_ps} {
  variable early
  set rest $flops
  set order {}
  while {[llength $rest]} {
    # Flops out of the last flop's reach are taken only when no other is left
    set near {}
    foreach inst $rest {
      if {[scan_reorder::reaches $last $inst]} {
        lappend near $inst
      }
    }
    if {[llength $near] == 0} {
      set near $rest
    }
    set latest [tcl::mathfunc::max {*}[lmap inst $near {dict get $early [$inst getName]}]]
    set best ""
    foreach inst $near {
      if {[dict get $early [$inst getName]] < $latest - $tie_ps} {
        continue
      }
      set gap [scan_reorder::distance $position [scan_reorder::place_of $inst]]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
    lappend order $best
    set last $best
    set position [scan_reorder::place_of $best]
    set rest [lsearch -all -inline -not -exact $rest $best]
  }
  return $order
}

# Leaves of a chain in the order above, and their flops. A leaf given as
# final is kept for the end.
proc scan_reorder::leaf_walk {members lead position entry final} {
  variable early
  variable tie_ps
  variable drop_weight
  variable skew_weight
  variable link_cap_um
  variable micron
  if {$final ne "" && [dict size $lead] > 1} {
    set final_top [dict get $lead $final]
    dict unset lead $final
  } else {
    set final ""
  }

  # The first leaf is the latest that lies within the cap of the leaf
  # nearest to the scan input
  set gaps [lmap top [dict values $lead] {scan_reorder::distance $position [scan_reorder::place_of $top]}]
  set first_reach [expr {[tcl::mathfunc::min {*}$gaps] + $link_cap_um * $micron}]
  set first_leaves [dict filter $lead script {candidate top} {
    expr {[scan_reorder::distance $position [scan_reorder::place_of $top]] <= $first_reach}
  }]
  set latest [tcl::mathfunc::max {*}[lmap top [dict values $first_leaves] {dict get $early [$top getName]}]]
  set leaf ""
  dict for {candidate top} $first_leaves {
    if {[dict get $early [$top getName]] < $latest - $tie_ps} {
      continue
    }
    set gap [scan_reorder::distance $position [scan_reorder::place_of $top]]
    if {$leaf eq "" || $gap < $leaf_gap} {
      set leaf $candidate
      set leaf_gap $gap
    }
  }

  set order {}
  set last  ""
  while {1} {
    set part [scan_reorder::leaf_order [dict get $members $leaf] $last $position $tie_ps]
    dict unset lead $leaf

    # A last flop that reaches no next leaf, or not the chain's end, moves in
    # front of its nearest flop in the leaf, and another flop leaves the leaf
    if {[dict size $lead] == 0 && $final ne ""} {
      dict set lead $final $final_top
      set final ""
      set forced 1
    } else {
      set forced 0
    }
    set reachable [dict filter $lead script {candidate top} {scan_reorder::reaches [lindex $part end] $top}]
    if {[dict size $lead] == 0} {
      set tight [expr {![scan_reorder::reaches_end [lindex $part end] $entry]}]
    } else {
      set tight [expr {[dict size $reachable] == 0}]
    }
    if {$tight && [llength $part] > 1} {
      set part [scan_reorder::tuck $part]
      set reachable [dict filter $lead script {candidate top} {scan_reorder::reaches [lindex $part end] $top}]
    }

    lappend order {*}$part
    set last [lindex $part end]
    set position [scan_reorder::place_of $last]
    if {[dict size $lead] == 0} {
      break
    }
    if {$forced} {
      set leaf [lindex [dict keys $lead] 0]
      continue
    }

    # Out of reach of every leaf, the nearest follows
    if {[dict size $reachable] == 0} {
      set leaf ""
      dict for {candidate top} $lead {
        set gap [scan_reorder::distance $position [scan_reorder::place_of $top]]
        if {$leaf eq "" || $gap < $leaf_gap} {
          set leaf $candidate
          set leaf_gap $gap
        }
      }
      continue
    }
    set skews {}
    set free  {}
    dict for {candidate top} $reachable {
      set skew [scan_reorder::step_skew [$last getName] [$top getName]]
      dict set skews $candidate $skew
      if {$skew <= 0} {
        lappend free $candidate
      }
    }
    if {[llength $free]} {
      set latest [tcl::mathfunc::max {*}[lmap candidate $free {dict get $early [[dict get $lead $candidate] getName]}]]
    }
    set leaf ""
    dict for {candidate skew} $skews {
      set top [dict get $lead $candidate]
      set score [expr {double([scan_reorder::distance $position [scan_reorder::place_of $top]]) / $micron}]
      if {[llength $free] == 0} {
        set score [expr {$score + $skew_weight * $skew}]
      } elseif {$skew <= 0} {
        set score [expr {$score + $drop_weight * ($latest - [dict get $early [$top getName]])}]
      } else {
        continue
      }
      if {$leaf eq "" || $score < $leaf_score} {
        set leaf $candidate
        set leaf_score $score
      }
    }
  }

  return $order
}

# Links that still run beyond their launching flop's reach, where a leaf had
# no other flop to take its end. The flop moves in front of a near flop that
# it reaches, or that flop behind it, where that lowers the link cost.
proc scan_reorder::mend {order entry} {
  set cost [scan_reorder::order_cost $order $entry]
  foreach inst $order {
    if {$cost == 0} {
      break
    }
    set position [lsearch -exact $order $inst]
    set next [lindex $order [expr {$position + 1}]]
    if {$next eq "" ? [scan_reorder::reaches_end $inst $entry] : [scan_reorder::reaches $inst $next]} {
      continue
    }
    set near {}
    foreach other $order {
      if {$other ne $inst && [scan_reorder::reaches $inst $other]} {
        lappend near [list [scan_reorder::distance [scan_reorder::place_of $inst] [scan_reorder::place_of $other]] $other]
      }
    }
    foreach item [lrange [lsort -integer -index 0 $near] 0 7] {
      set other [lindex $item 1]
      set rest  [lsearch -all -inline -not -exact $order $inst]
      set front [linsert $rest [lsearch -exact $rest $other] $inst]
      set rest  [lsearch -all -inline -not -exact $order $other]
      set behind [linsert $rest [expr {[lsearch -exact $rest $inst] + 1}] $other]
      set best ""
      foreach trial [list $front $behind] {
        set count [scan_reorder::order_cost $trial $entry]
        if {$count < $cost} {
          set best $trial
          set cost $count
        }
      }
      if {$best ne ""} {
        set order $best
        break
      }
    }
  }

  # A last flop that cannot reach the chain's end gives the end to a flop
  # near it that can
  if {![scan_reorder::reaches_end [lindex $order end] $entry]} {
    set near {}
    foreach inst $order {
      if {[scan_reorder::reaches_end $inst $entry]} {
        lappend near [list [scan_reorder::distance [scan_reorder::place_of $inst] [scan_reorder::centre $entry]] $inst]
      }
    }
    foreach item [lrange [lsort -integer -index 0 $near] 0 7] {
      set trial [lsearch -all -inline -not -exact $order [lindex $item 1]]
      lappend trial [lindex $item 1]
      set count [scan_reorder::order_cost $trial $entry]
      if {$count < $cost} {
        set order $trial
        set cost  $count
        break
      }
    }
  }

  return $order
}

dict for {index chain} $chains {
  if {[llength [dict get $chain flops]] == 0} {
    dict set chains $index order {}
    continue
  }
  set members {}
  foreach inst [dict get $chain flops] {
    dict lappend members [dict get $leaf_of [$inst getName]] $inst
  }
  set lead {}
  dict for {leaf insts} $members {
    set top [lindex $insts 0]
    foreach inst $insts {
      if {[dict get $early [$inst getName]] > [dict get $early [$top getName]]} {
        set top $inst
      }
    }
    dict set lead $leaf $top
  }

  set head_driver [[dict get $chain head] getFirstOutput]
  if {$head_driver eq "NULL"} {
    set head_driver [lindex [[dict get $chain head] getBTerms] 0]
  }
  set position [scan_reorder::centre $head_driver]

  # A chain whose last flop lies out of reach of its end is ordered again
  # with the leaf of the flop nearest to the end kept for last, and the order
  # of the lower link cost is kept
  set entry [dict get $chain entry]
  set order [scan_reorder::mend [scan_reorder::leaf_walk $members $lead $position $entry ""] $entry]
  if {![scan_reorder::reaches_end [lindex $order end] $entry]} {
    set final ""
    foreach inst [dict get $chain flops] {
      set gap [scan_reorder::distance [scan_reorder::place_of $inst] [scan_reorder::centre $entry]]
      if {[scan_reorder::reaches_end $inst $entry] && ($final eq "" || $gap < $final_gap)} {
        set final [dict get $leaf_of [$inst getName]]
        set final_gap $gap
      }
    }
    if {$final ne ""} {
      set trial [scan_reorder::mend [scan_reorder::leaf_walk $members $lead $position $entry $final] $entry]
      if {[scan_reorder::order_cost $trial $entry] < [scan_reorder::order_cost $order $entry]} {
        set order $trial
      }
    }
  }

  # A chain that ends on a synchronizer's first stage would break the
  # crossing check, so the nearest other flop before it moves to the end
  if {$avoid_last ne "" && [llength $order] > 1 && [string match $avoid_last [[lindex $order end] getName]]} {
    for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
      if {![string match $avoid_last [[lindex $order $position] getName]]} {
        set moved [lindex $order $position]
        set order [lreplace $order $position $position]
        lappend order $moved
        break
      }
    }
  }
  dict set chains $index order $order
}

# ============================================================================
# Stitch
# ============================================================================
# Each scan input is moved straight onto the scan output of the flop before
# it. Buffers that served only the old links are left without loads and go.
dict for {index chain} $chains {
  set net [dict get $chain head]
  foreach inst [dict get $chain order] {
    set scan_in [$inst findITerm $::env(SCAN_IN_PIN)]
    if {[$scan_in getNet] ne $net} {
      $scan_in disconnect
      $scan_in connect $net
    }
    set net [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]
  }
  set entry [dict get $chain entry]
  if {[$entry getNet] ne $net} {
    $entry disconnect
    $entry connect $net
  }
}

set removed 0
set pending [lsort -unique [concat {*}[lmap {index chain} $chains {dict get $chain buffers}]]]
while {1} {
  set idle {}
  foreach inst $pending {
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set pending [lmap inst $pending {
    if {$inst in $idle} continue
    set inst
  }]
}

# ============================================================================
# Checks and report
# ============================================================================
set total_before 0.0
set total_after  0.0
dict for {index chain} $chains {
  lassign [scan_reorder::walk_chain $block $index $scan_prefixes $block_pin] flops head entry buffers
  set names [lmap inst $flops {$inst getName}]
  set wanted [lmap inst [dict get $chain order] {$inst getName}]
  if {$names ne $wanted} {
    utl::error FLW 1999 "Chain $index: the stitched order differs from the one planned"
  }
  if {[lsort $names] ne [lsort [lmap inst [dict get $chain flops] {$inst getName}]]} {
    utl::error FLW 1999 "Chain $index: its flops changed"
  }
  if {[llength [lsort -unique $names]] != [llength [dict get $chain flops]]} {
    utl::error FLW 1999 "Chain $index: [llength [lsort -unique $names]] flops where [llength [dict get $chain flops]] were"
  }
  if {$entry ne [dict get $chain entry]} {
    utl::error FLW 1999 "Chain $index: it ends elsewhere than before"
  }
  if {$avoid_last ne "" && [llength $names] > 1 && [string match $avoid_last [lindex $names end]]} {
    utl::error FLW 1999 "Chain $index ends on [lindex $names end]"
  }

  set wire [scan_reorder::chain_wire $flops $head $entry $micron]
  set total_before [expr {$total_before + [dict get $chain wire]}]
  set total_after  [expr {$total_after + $wire}]
  set beyond 0
  set over   0
  foreach from $flops to [lrange [concat [lrange $flops 1 end] [list ""]] 0 [llength $flops]-1] {
    set cost [scan_reorder::link_cost $from $to $entry]
    if {$cost == 0} {
      continue
    }
    set load [expr {$to eq "" ? $entry : [$to findITerm $::env(SCAN_IN_PIN)]}]
    set length [scan_reorder::distance [scan_reorder::centre [$from findITerm $::env(SCAN_OUT_PIN)]] \
                  [scan_reorder::centre $load]]
    if {$cost == 10} {
      incr beyond
      utl::info FLW 1989 [format "Chain %d: the link from %s runs %.1f um, beyond its reach" \
        $index [$from getName] [expr {double($length) / $micron}]]
    } else {
      incr over
      utl::info FLW 1989 [format "Chain %d: the link from %s runs %.1f um, over the cap" \
        $index [$from getName] [expr {double($length) / $micron}]]
    }
  }
  lassign [scan_reorder::order_steps [dict get $chain flops] $tie_ps] changes_before later_before worst_before
  lassign [scan_reorder::order_steps $flops $tie_ps] changes later worst
  utl::info FLW 1990 [format "Chain %d on %s: %d flops, leaf changes %d to %d, late steps %d to %d (worst %.1f to %.1f ps), wire %.0f to %.0f um, %d links beyond reach, %d over the cap" \
    $index [dict get $chain clock] [llength $flops] $changes_before $changes $later_before $later \
    $worst_before $worst [dict get $chain wire] $wire $beyond $over]
}
utl::info FLW 1990 [format "Scan chains reordered at %s: wire %.0f to %.0f um, %d link buffers removed" \
  $corner $total_before $total_after $removed]

estimate_parasitics -placement
