# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl
# A delivered SDC in a plain timing session from its views folder
# ----------------------------------------------------------------------------
# Run in sta. The block's netlist, SPEF, Liberty views and delivered SDC are
# read from the views folder only; the kit's cell and register-file Liberty,
# which a chip team has from the kit, from the platform. The SDC must hold
# SDC commands only (no source, no Tcl variable, no reference pin), load
# without an error or a warning, and give each port the setup and hold slack
# that the level's own timing gave on the mode file (the .slacks file that
# flow/scripts/write_handoff_sdc.tcl wrote from the same netlist and SPEF)
# within the tolerance. A port check that the file cuts by a false path
# on that port alone, and that the level's own timing also reads as cut,
# is the mode file's exception and not an unconstrained check.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL  handoff-sdc: $name is not set"
    exit 1
  }
  return $default
}

set views     [setting HANDOFF_VIEWS]
set design    [setting HANDOFF_DESIGN]
set mode      [setting HANDOFF_MODE]
set corner    [setting HANDOFF_CORNER]
set kit_libs  [setting HANDOFF_KIT_LIBS]
set view_libs [setting HANDOFF_VIEW_LIBS none]
set tolerance [setting HANDOFF_TOLERANCE 1.0]

set sdc    $views/$design.$mode.$corner.sdc
set slacks $sdc.slacks
set name   "$design $mode $corner"
set failed 0

proc verdict {check passed text} {
  puts [format "%s  handoff-sdc %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $::name $check $text]
  if {!$passed} {
    set ::failed 1
  }
}

proc stop {check text} {
  verdict $check 0 $text
  exit 1
}

# Runs a command with its messages held back, and returns them
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$result [lindex [split [string trim $text] \n] 0]"
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

# ============================================================================
# Files
# ============================================================================
set netlist $views/$design.v
set spef    $views/$design.spef
set block_libs {}
if {$view_libs ne "none"} {
  foreach lib $view_libs {
    lappend block_libs $views/$lib
  }
}
set missing {}
foreach file [list $sdc $slacks $netlist $spef {*}$block_libs {*}$kit_libs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop files "missing [join $missing {, }]"
}

# ============================================================================
# Text: SDC commands only
# ============================================================================
set commands {current_design set_units create_clock create_generated_clock set_clock_uncertainty
              set_propagated_clock set_clock_latency set_clock_transition set_clock_groups
              set_input_delay set_output_delay set_case_analysis set_driving_cell set_input_transition
              set_load set_max_capacitance set_max_transition set_max_fanout set_timing_derate
              set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
              set_sense group_path}
set getters  {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
              all_inputs all_outputs all_registers all_clocks}
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set bad {}
set count 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  incr count
  # Object names in braces are taken as they stand: a register's name
  # holds '$' and escaped brackets
  regsub -all {\{[^\}]*\}} $line {{}} bare
  set word [lindex [split $bare] 0]
  if {$word ni $commands} {
    lappend bad "not an SDC command: $line"
  } elseif {[string first "-reference_pin" $bare] >= 0} {
    lappend bad "reference pin: $line"
  } elseif {[string first "\$" $bare] >= 0 || [string first ";" $bare] >= 0} {
    lappend bad "Tcl variable or second command: $line"
  } else {
    foreach {-> getter} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$getter ni $getters} {
        lappend bad "command substitution $getter: $line"
      }
    }
  }
}
if {[llength $bad] > 0} {
  verdict text 0 "[llength $bad] lines that do not stand alone, first: [string range [lindex $bad 0] 0 200]"
} elseif {$count == 0} {
  verdict text 0 "no command in $sdc"
} else {
  verdict text 1 "$count commands, each an SDC command with its own objects"
}

# ============================================================================
# Reference: same netlist and SPEF
# ============================================================================
set reference [dict create]
set sums [dict create]
set channel [open $slacks]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    netlist - spef {
      dict set sums [lindex $line 0] [lindex $line 1]
    }
    port {
      if {[llength $line] != 4} {
        stop reference "unparsed line in $slacks: $line"
      }
      dict set reference [lindex $line 1] [lrange $line 2 3]
    }
    default {
      stop reference "unparsed line in $slacks: $line"
    }
  }
}
close $channel
foreach {kind file} [list netlist $netlist spef $spef] {
  if {![dict exists $sums $kind]} {
    stop reference "$slacks names no $kind checksum"
  }
  if {[lindex [exec sha1sum $file] 0] ne [dict get $sums $kind]} {
    stop reference "$file is not the $kind that the level's own timing read"
  }
}
if {[dict size $reference] == 0} {
  stop reference "no port in $slacks"
}

# ============================================================================
# Plain session
# ============================================================================
# Every ASAP7 library repeats a timing group on an output pin (STA-1212). The
# first library sets the units, so a standard-cell library comes first.
suppress_msg 1212
set load_warnings {}
if {[catch {
  foreach lib [concat $kit_libs $block_libs] {
    lappend load_warnings {*}[warnings [captured [list read_liberty $lib]]]
  }
  lappend load_warnings {*}[warnings [captured [list read_verilog $netlist]]]
  lappend load_warnings {*}[warnings [captured [list link_design $design]]]
  lappend load_warnings {*}[warnings [captured [list read_spef $spef]]]
} message]} {
  stop load "cannot load the views: $message"
}
if {[llength $load_warnings] > 0} {
  stop load "[llength $load_warnings] warnings in loading the views, first: [lindex $load_warnings 0]"
}
if {[catch {set sdc_text [captured [list read_sdc $sdc]]} message]} {
  stop sdc "read_sdc stopped: $message"
}
set sdc_warnings [warnings $sdc_text]
if {[llength $sdc_warnings] > 0} {
  verdict sdc 0 "[llength $sdc_warnings] warnings or errors in read_sdc, first: [lindex $sdc_warnings 0]"
} else {
  verdict sdc 1 "read without a warning"
}

# ============================================================================
# Port slacks
# ============================================================================
# A slack that is not a finite number is an unconstrained check. Sign-off's
# constrained check requires that nothing is unconstrained, so every port
# but the clock sources and the ports that the file holds by case analysis
# must be timed in this session, whatever the reference says: INF counts as
# a difference even when the reference reads INF too. The one exception is
# a check that the file cuts by a false path from or to that port alone
# (set_false_path, with -setup, -hold or neither, and one -from or -to
# [get_ports {name}]), as the mode files cut rst_n's hold: it is counted as
# cut when this session and the reference both read it as INF. A cut that
# the reference does not share stays a failure.
proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

proc differs {a b} {
  if {[finite $a] && [finite $b]} {
    return [expr {abs($a - $b)}]
  }
  return inf
}

set exempt {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend exempt [get_full_name $source]
  }
}
foreach line [split $text \n] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend exempt {*}$names
  }
}

set cut [dict create]
foreach line [split $text \n] {
  set words [string trim $line]
  if {![regexp {^set_false_path\s} $words]} {
    continue
  }
  if {[regexp {^set_false_path((?:\s+-(?:setup|hold))?)\s+-(?:from|to)\s+\[get_ports\s+\{?([^\s\]\}]+)\}?\]\s*$} \
         $words -> kind port]} {
    set kind [string trim [string trimleft [string trim $kind] -]]
    foreach each [expr {$kind eq "" ? {setup hold} : [list $kind]}] {
      dict set cut "$port $each" 1
    }
  }
}

set ports [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
if {$ports ne [lsort [dict keys $reference]]} {
  stop slacks "the netlist's ports differ from the reference's"
}
set worst 0.0
set worst_text "none"
set outside 0
set unconstrained {}
set cut_checks {}
foreach port $ports {
  if {$port in $exempt} {
    continue
  }
  lassign [dict get $reference $port] reference_setup reference_hold
  set setup [get_property [get_ports $port] slack_max]
  set hold  [get_property [get_ports $port] slack_min]
  foreach {kind value expected} [list setup $setup $reference_setup hold $hold $reference_hold] {
    if {[dict exists $cut "$port $kind"] && ![finite $value] && ![finite $expected]} {
      lappend cut_checks "$port $kind"
      continue
    }
    if {![finite $value]} {
      lappend unconstrained "$port $kind"
    }
    set difference [differs $value $expected]
    if {$difference > $tolerance} {
      incr outside
    }
    if {$difference > $worst || $worst_text eq "none"} {
      set worst $difference
      set worst_text "$port $kind $value against $expected"
    }
  }
}
set cut_text [expr {[llength $cut_checks] == 0 ? "no port check cut by a false path" :
                    "[llength $cut_checks] port checks cut by a false path here and in the level's own timing ([join $cut_checks {, }])"}]
if {[llength $unconstrained] > 0} {
  verdict unconstrained 0 "[llength $unconstrained] port checks left unconstrained, first [lindex $unconstrained 0] ([llength $exempt] clock and constant ports exempt; $cut_text)"
} else {
  verdict unconstrained 1 "every port but [llength $exempt] clock and constant ports is timed for setup and hold; $cut_text"
}
verdict slacks [expr {$outside == 0}] \
  [format "%d ports, %d slacks more than %s ps from the level's own timing; largest difference %s (%s)" \
     [llength $ports] $outside $tolerance [expr {$worst == inf ? "inf" : [format %.3f $worst]}] $worst_text]
exit $failed
