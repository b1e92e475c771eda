# ----------------------------------------------------------------------------
# scan_reorder_broken.tcl
# Broken scan chains for the reorder's own checks
# ----------------------------------------------------------------------------
# Reads ODB_FILE, breaks the first chain as CASE says and reorders. The
# reorder must stop with an error on every case.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 3_place.sdc
set ::clock_tree_built 1
if {$::env(CASE) ne "ideal"} {
  read_sdc $::env(BPU_SDC_FILE)
}
estimate_parasitics -placement

set block [ord::get_db_block]
set index [lindex [split [lindex $::env(SCAN_CHAINS) 0] :] 0]
set net   [[$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"] getNet]

# First three flops of the chain, behind buffers
proc next_flop {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::env(SCAN_IN_PIN)} {
        return $inst
      }
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {$cell ne "NULL" && [$cell is_buffer]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  utl::error FLW 1988 "No scan flop behind [$net getName]"
}

set flops {}
while {[llength $flops] < 3} {
  lappend flops [next_flop $net]
  set net [[[lindex $flops end] findITerm $::env(SCAN_OUT_PIN)] getNet]
}
lassign $flops first second third
set first_out [[$first findITerm $::env(SCAN_OUT_PIN)] getNet]

switch $::env(CASE) {
  fork {
    # A flop of another chain also hangs on the first flop's scan output
    foreach inst [$block getInsts] {
      set scan_in [$inst findITerm $::env(SCAN_IN_PIN)]
      if {$scan_in ne "NULL" && $inst ni $flops && [$scan_in getNet] ne "NULL"
          && [[[$scan_in getNet] getFirstOutput] getInst] ni $flops} {
        $scan_in disconnect
        $scan_in connect $first_out
        break
      }
    }
  }
  cut {
    # The second flop's scan input floats, so the chain stops at the first
    [$second findITerm $::env(SCAN_IN_PIN)] disconnect
  }
  skip {
    # The chain runs past the second flop, whose scan input floats
    [$second findITerm $::env(SCAN_IN_PIN)] disconnect
    set scan_in [$third findITerm $::env(SCAN_IN_PIN)]
    $scan_in disconnect
    $scan_in connect $first_out
  }
}

source $::env(BPU_SCRIPTS)/scan_reorder.tcl
puts "the reorder passed the $::env(CASE) case"
