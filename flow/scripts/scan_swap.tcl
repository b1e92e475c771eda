# ----------------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops by their scan twins
# ----------------------------------------------------------------------------
# SCAN_SWAP holds pairs of master prefixes, for example {DFFHQN SDFH}. The
# twin keeps every pin of the plain flop and adds SCAN_ENABLE_PIN, tied to the
# SCAN_ENABLE_PORT net, and SCAN_IN_PIN, left open for the stitch.
set db    [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $enable_net
}

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $::env(SCAN_SWAP) {
    if {[string match ${plain}* $master]} {
      set twin [$db findMaster [regsub "^$plain" $master $scan]]
      break
    }
  }
  if {$twin eq ""} {
    continue
  }
  if {$twin eq "NULL"} {
    lappend skipped $master
    continue
  }

  # odb swaps masters only between equal pin sets, so the twin is a new
  # instance that takes over the name and every connection
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
  $scan_inst setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

if {[llength $skipped] > 0} {
  utl::error FLW 921 "No scan twin for [lsort -unique $skipped]"
}
utl::info FLW 922 "Scan swap: $swapped flops on $::env(SCAN_ENABLE_PORT)"
