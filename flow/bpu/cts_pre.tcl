# ----------------------------------------------------------------------------
# cts_pre.tcl
# Macro and slice clock pins off the tree
# ----------------------------------------------------------------------------
source $::env(BPU_SCRIPTS)/macro_clock_detach.tcl

# Slice clock pins are driven by a trunk of their own after the tree
set block [ord::get_db_block]
set ::bpu_slice_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SLICE_MASTER)} {
    continue
  }
  set iterm [$inst findITerm $::env(SLICE_CLOCK_PIN)]
  lappend ::bpu_slice_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $::bpu_slice_clocks] == 0} {
  utl::error FLW 981 "No $::env(SLICE_MASTER) instance"
}
