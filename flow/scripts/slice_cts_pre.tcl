# ----------------------------------------------------------------------------
# slice_cts_pre.tcl
# Register-file clock buffers and branch fanout before the tree
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 961 "MACRO_CLOCK_BUFFER $::env(MACRO_CLOCK_BUFFER) is not a cell"
}
set offset [ord::microns_to_dbu $::env(MACRO_CLOCK_BUFFER_OFFSET)]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Register-file clock buffers
# ============================================================================
# A register-file clock pin loads as much as 50 flops, and the tree builder
# gives macro pins a tree of their own. Each register file therefore gets one
# buffer beside its clock pins. Hung on register leaves after the tree, the
# pins had made those leaves up to 70 ps late and 120 ps slow.
set skip_nets {}
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set matched 0
  foreach pattern $::env(MACRO_CLOCK_MASTERS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }

  set pins {}
  foreach pin_name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set roots [lsort -unique [lmap iterm $pins {[$iterm getNet] getName}]]
  if {[llength $roots] != 1} {
    utl::error FLW 962 "Clock pins of [$inst getName] are on [llength $roots] nets"
  }

  # Middle of the clock pins, moved out across the macro edge nearest to it
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set box [$inst getBBox]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset - [$master getWidth]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset - [$master getHeight]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] gap buffer_x buffer_y

  set root   [[lindex $pins 0] getNet]
  set net    [odb::dbNet_create $block clknet_macro_$count]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
  $net setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  lappend skip_nets [$net getName]
  incr count
}
if {$count == 0} {
  utl::error FLW 963 "No register-file clock pin matches MACRO_CLOCK_MASTERS and MACRO_CLOCK_PINS"
}

# Below its buffer a register file needs no tree of its own
set_cts_config -skip_nets $skip_nets
utl::info FLW 964 "Buffered the clock pins of $count register files"

# One root buffer for them all, at their middle. The tree builder then
# gives the register files an H-tree of their own, as it does a clock gate's
# registers, and balances it as one branch. Hung straight on the clock net,
# each got its own delay buffers, which left them 50 ps apart.
set sum_x 0
set sum_y 0
set buffers {}
foreach net_name $skip_nets {
  set buffer [[[$block findNet $net_name] getFirstOutput] getInst]
  lassign [$buffer getLocation] x y
  incr sum_x $x
  incr sum_y $y
  lappend buffers $buffer
}
set clock_net [[[lindex $buffers 0] findITerm A] getNet]
set net    [odb::dbNet_create $block clknet_macro_root]
set buffer [odb::dbInst_create $block $master clkbuf_macro_root]
$net setSigType CLOCK
foreach macro_buffer $buffers {
  [$macro_buffer findITerm A] connect $net
}
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $net
$buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$buffer setPlacementStatus PLACED

# ============================================================================
# Branch fanout
# ============================================================================
# The tree builder ends its H-tree once a branch holds no more sinks than the
# design's fanout limit, and 15 without one. At 15 the last branch nets of
# the slice spread over 40 um, and their leaf buffers arrived up to 30 ps
# apart. The limit is set only while the tree is built. cts_post.tcl lifts
# it again, because OpenSTA cannot remove it.
set_max_fanout $::env(TREE_BRANCH_FANOUT) [current_design]
utl::info FLW 965 "Tree branches held to $::env(TREE_BRANCH_FANOUT) sinks"
