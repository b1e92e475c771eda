# ----------------------------------------------------------------------------
# macro_clock_detach.tcl
# Macro clock pins taken off the clock net before the tree is built
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, whose arrival differs
# from the registers' by up to 150 ps. The clock pins of every instance whose
# master is a block and matches MACRO_CLOCK_MASTERS are disconnected here and
# recorded; macro_clock_attach.tcl hangs each on the register tree after the
# tree is built. Sourced from PRE_CTS_TCL.
set block [ord::get_db_block]
set ::bpu_macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set matched 0
  foreach pattern $::env(MACRO_CLOCK_MASTERS) {
    if {[string match $pattern [$master getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[lsearch -exact $::env(MACRO_CLOCK_PINS) [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend ::bpu_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $::bpu_macro_clocks] == 0} {
  utl::error FLW 951 "No macro clock pin matches MACRO_CLOCK_MASTERS and MACRO_CLOCK_PINS"
}
utl::info FLW 952 "Detached [llength $::bpu_macro_clocks] macro clock pins before the tree"
