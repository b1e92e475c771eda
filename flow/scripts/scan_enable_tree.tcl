# ----------------------------------------------------------------------------
# scan_enable_tree.tcl
# Balanced buffer tree on the scan-enable net
# ----------------------------------------------------------------------------
# Left to repair_design, and at the top to timing-driven placement, the
# scan-enable net becomes a chain of repeaters, each driving about 40 enables
# and the next one. Its latency then fails setup after the clock tree, and
# the repair that follows hangs BUFx2 cells on it, whose extracted slew fails
# sign-off. The enables are therefore grouped here before repair_design, one
# buffer a group, level by level up to the port buffer.

# SCAN_TREE_LEAF and SCAN_TREE_BRANCH each give a buffer cell and its
# fanout, for the buffers that drive the enables and for those above them
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(SCAN_TREE_LEAF)   leaf_buffer   leaf_fanout
lassign $::env(SCAN_TREE_BRANCH) branch_buffer branch_fanout

# Halves along the longer side until no group is larger than size
proc scan_tree_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]

  # The cut falls on a whole number of groups, so that only one group per
  # branch is left short
  set groups [expr {([llength $sinks] + $size - 1) / $size}]
  set cut [expr {($groups / 2) * [llength $sinks] / $groups}]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [scan_tree_groups [lrange $sorted $cut end] $size]]
}

proc scan_tree_sinks {net dbu} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
    lappend sinks [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $sinks
}

# ============================================================================
# Root
# ============================================================================
# buffer_ports leaves one buffer between the port and the enables. The tree
# hangs below it, and it takes the branch cell, since it drives the top
# level across the whole block.
set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 993 "No net on the scan-enable port $::env(SCAN_ENABLE_PORT)"
}
set net   [get_nets [[$port getNet] getName]]
set loads [get_pins -of_objects $net -filter "direction == input"]
if {[llength $loads] == 1} {
  set port_buffer [get_cells -of_objects $loads]
  if {[get_property [get_lib_cells -of_objects $port_buffer] is_buffer]} {
    replace_cell $port_buffer $branch_buffer
    set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  }
}

# Repeater chains that timing-driven placement left below it are removed,
# so that the tree starts from the enables themselves. The wires are
# estimated again first, because after replace_cell both remove_buffers and
# insert_buffer stop with EST-0104 (inconsistent parasitics).
estimate_parasitics -placement

set chain {}
set nets [list $net]
while {[llength $nets] > 0} {
  set next {}
  foreach branch $nets {
    foreach cell [get_cells -of_objects [get_pins -of_objects $branch -filter "direction == input"]] {
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend chain $cell
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set nets $next
}
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}

# ============================================================================
# Levels
# ============================================================================
set sinks  [scan_tree_sinks $net $dbu]
set total  [llength $sinks]
set level  0
set count  0
set buffer $leaf_buffer
set fanout $leaf_fanout
while {[llength $sinks] > $fanout} {
  set index 0
  foreach group [scan_tree_groups $sinks $fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set name scan_enable_${level}_${index}
    insert_buffer -buffer_cell $buffer -net [get_full_name $net] \
      -load_pins [lmap sink $group {lindex $sink 0}] \
      -location [list $x $y] -buffer_name $name -net_name $name
    incr index
  }
  incr count $index
  incr level
  set sinks [scan_tree_sinks $net $dbu]
  set buffer $branch_buffer
  set fanout $branch_fanout
}

utl::info FLW 991 "Scan-enable tree: $total sinks under [get_full_name $net], $level levels, $count buffers"
