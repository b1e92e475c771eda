# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top level with its slices
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL  flat: $name is not set"
    exit 1
  }
  return $default
}

set corner        [setting FLAT_CORNER]
set mode          [setting FLAT_MODE]
set sdc_file      [setting FLAT_SDC]
set top_netlist   [setting FLAT_TOP_NETLIST]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set top_spef      [setting FLAT_TOP_SPEF]
set slice_spef    [setting FLAT_SLICE_SPEF]
set report        [setting FLAT_REPORT]
set summary       [setting FLAT_SUMMARY none]
set platform      [setting FLAT_PLATFORM /opt/orfs/flow/platforms/asap7]
set ideal_clocks  [setting FLAT_IDEAL_CLOCKS 0]
set path_count    [setting FLAT_PATH_COUNT 10]

set slices   {u_slice0 u_slice1 u_slice2 u_slice3}
set verdicts {}
set rows     {}

# ============================================================================
# Reporting
# ============================================================================
file mkdir [file dirname $report]
close [open $report w]

proc record {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

proc title {text} {
  record "\n[string repeat = 78]\n$text\n[string repeat = 78]"
}

proc verdict {check passed text} {
  set line [format "%s  flat %s %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] \
              $::corner $::mode $check $text]
  lappend ::verdicts $line
  puts $line
  record $line
}

proc finish {} {
  if {$::summary ne "none"} {
    set channel [open $::summary a]
    puts $channel [join [concat $::rows $::verdicts] \n]
    close $channel
  }
  exit [expr {[llength [lsearch -all $::verdicts FAIL*]] > 0}]
}

proc stop {check text} {
  verdict $check 0 $text
  finish
}

# Runs a command with its messages held back, so that its warnings can be
# counted. The first lines of any output are copied into the report.
proc captured {command {keep 200}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  set lines [split [string trim $text] \n]
  if {[llength $lines] > 0} {
    record "\n$command\n[join [lrange $lines 0 [expr {$keep - 1}]] \n]"
  }
  if {[llength $lines] > $keep} {
    record "... [expr {[llength $lines] - $keep}] more lines"
  }
  if {$failed} {
    error "$result [lindex $lines 0]"
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

proc ps {value} {
  return [format %.1f $value]
}

# ============================================================================
# Inputs
# ============================================================================
if {$corner ni {slow fast} || $mode ni {func shift}} {
  stop load "no corner $corner or no mode $mode"
}

# The first library sets the units, so a standard-cell library (ps, fF)
# comes before the register files (ns, pF).
set corner_tag  [dict get {slow SS fast FF} $corner]
set library_dir $platform/lib/NLDM
set libraries   {}
foreach vt {LVT RVT SLVT} {
  foreach {family stamp suffix} {AO     211120 .lib.gz
                                  INVBUF 220122 .lib.gz
                                  OA     211120 .lib.gz
                                  SIMPLE 211120 .lib.gz
                                  SEQ    220123 .lib} {
    lappend libraries $library_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${stamp}${suffix}
  }
}
lappend libraries $library_dir/fakeregfile_128x64.lib $library_dir/fakeregfile_64x64.lib

# A development run gives "none" for a SPEF, which fails the parasitics
# check and leaves the rest running
set spefs {}
foreach spef [list $top_spef $slice_spef] {
  if {$spef ne "none"} {
    lappend spefs $spef
  }
}

set missing {}
foreach file [list $sdc_file $top_netlist $slice_netlist {*}$spefs {*}$libraries] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop load "missing [join $missing {, }]"
}

title "Flat timing, corner $corner, mode $mode"
record [format "  %-14s %s" constraints     $sdc_file]
record [format "  %-14s %s" "top netlist"   $top_netlist]
record [format "  %-14s %s" "slice netlist" $slice_netlist]
record [format "  %-14s %s" "top SPEF"      $top_spef]
record [format "  %-14s %s" "slice SPEF"    $slice_spef]
record [format "  %-14s %s" clocks          [expr {$ideal_clocks ? "ideal" : "propagated"}]]
record [format "  %-14s %s" libraries       [join $libraries "\n                   "]]

# ============================================================================
# Libraries and netlists
# ============================================================================
# Every ASAP7 library repeats a timing group on an output pin (STA-1212)
suppress_msg 1212

set library_warnings {}
foreach library $libraries {
  if {[catch {lappend library_warnings {*}[warnings [captured [list read_liberty $library]]]} message]} {
    stop load "cannot read $library: $message"
  }
}
if {[llength $library_warnings] > 0} {
  stop load "[llength $library_warnings] warnings in read_liberty, first: [lindex $library_warnings 0]"
}
set text [captured report_units]
if {![regexp {time 1ps} $text] || ![regexp {capacitance 1fF} $text]} {
  stop load "units are not ps and fF"
}

# The slice netlist is read before the top, so that bpu_slice links as a
# module and not as a black box
if {[catch {
  set text [captured [list read_verilog $slice_netlist]]
  append text [captured [list read_verilog $top_netlist]]
  append text [captured {link_design bpu}]
} message]} {
  stop load "link failed: $message"
}
if {[llength [warnings $text]] > 0} {
  stop load "[llength [warnings $text]] warnings in read_verilog and link_design, first: [lindex [warnings $text] 0]"
}

foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || [get_property $cell ref_name] ne "bpu_slice" || [$cell is_leaf]} {
    stop load "$slice is not a bpu_slice module in the linked design"
  }
}
record "\nbpu linked with [llength [sta::network_leaf_instances]] leaf instances"

# ============================================================================
# Parasitics
# ============================================================================
set spef_warnings {}
if {[catch {
  if {$top_spef ne "none"} {
    lappend spef_warnings {*}[warnings [captured [list read_spef $top_spef]]]
  }
  if {$slice_spef ne "none"} {
    foreach slice $slices {
      lappend spef_warnings {*}[warnings [captured [list read_spef -path $slice $slice_spef]]]
    }
  }
} message]} {
  stop parasitics "read_spef failed: $message"
}

# A driver whose net has no load needs no parasitics (unused input ports,
# spare gates, unused macro outputs). Every other driver in either list of
# the annotation report fails.
set problems {}
if {[llength $spefs] == 2 && [llength $spef_warnings] == 0} {
  set text     [captured {report_parasitic_annotation -report_unannotated} 20]
  set heading  ""
  set headings 0
  set unloaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> heading]} {
      incr headings
      continue
    }
    set pin [sta::find_pin $name]
    if {$heading eq "" || $pin eq "NULL"} {
      lappend problems "line not understood: $line"
      continue
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $others finish
    if {$loads == 0 && $heading eq "unannotated"} {
      incr unloaded
    } else {
      lappend problems "$name ($heading, $loads loads)"
    }
  }
  if {$headings != 2} {
    lappend problems "annotation report without its two counts"
  }
  record "$unloaded drivers without load need no parasitics"
}

if {[llength $spef_warnings] > 0} {
  verdict parasitics 0 "[llength $spef_warnings] warnings in read_spef, first: [lindex $spef_warnings 0]"
} elseif {[llength $spefs] < 2} {
  verdict parasitics 0 "SPEF not read (top $top_spef, slice $slice_spef), development run"
} elseif {[llength $problems] > 0} {
  verdict parasitics 0 "[llength $problems] drivers not or partly annotated, first: [lindex $problems 0]"
  foreach problem [lrange $problems 0 99] {
    record "  $problem"
  }
} else {
  verdict parasitics 1 "every loaded net annotated"
}

# ============================================================================
# Constraints
# ============================================================================
# Sign-off holds the test pins in every mode, which the flow's own setting
# would free. With the tree built, the port budgets take their reference
# pin from it.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}

# OpenSTA disables the unconditional CLK to GCLK arc of the ASAP7 clock gate
# when its test enable is a constant 1, so in shift every register behind a
# gate loses its clock. The gates' test enables are held at 0 instead, which
# keeps the same CLK to GCLK arcs and delays. This comes before the SDC, so
# that the port budgets see the gated registers too. OpenSTA then warns once
# for each gate that the value differs from test_mode (STA-1521).
set gates {}
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
  suppress_msg 1521
}

if {[catch {set text [captured [list read_sdc $sdc_file]]} message]} {
  stop constraints "read_sdc failed: $message"
}

set sdc_warnings [warnings $text]
if {[llength $sdc_warnings] > 0} {
  stop constraints "[llength $sdc_warnings] warnings in read_sdc, first: [lindex $sdc_warnings 0]"
}

if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

title "Port budget reference pins"
if {[array size ::clock_arrival::chosen] == 0} {
  record "  none, the budgets count from the clock edge"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  record [format "  %-6s %s" $clock $pin]
}
if {[llength $gates] > 0} {
  record "\nTest enable held at 0 on [llength $gates] clock gates"
}

# ============================================================================
# Clocks and endpoints
# ============================================================================
# Every finding of check_setup fails: unclocked register pins, unconstrained
# endpoints, several clocks on one pin, loops and unconnected clocks
set text [captured {check_setup -verbose}]
set category ""
set findings [dict create]
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> category]} {
    dict set findings $category 0
    continue
  }
  if {$category eq ""} {
    set category "lines not understood"
  }
  dict incr findings $category
}

if {[dict size $findings] == 0} {
  verdict clocks 1 "every register clocked, every endpoint constrained"
} else {
  set problems {}
  dict for {category count} $findings {
    lappend problems "$count $category"
  }
  verdict clocks 0 [join $problems {, }]
}

# ============================================================================
# Slack by clock group
# ============================================================================
# Paths are grouped by the clock that captures them. Each failing endpoint
# counts once.
proc capture_clock {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

proc slack_table {side} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set group [capture_clock $path]
    set slack [get_property $path slack]
    if {![dict exists $groups $group] || $slack < [dict get $groups $group worst]} {
      dict set groups $group [dict create worst $slack tns 0.0 failing 0]
    }
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0.0} {
      dict with groups [capture_clock $path] {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
  }
  return $groups
}

set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach check $checks {
  set side   [dict get {setup max hold min} $check]
  set groups [slack_table $side]
  set worst  [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns    [total_negative_slack -$side]
  set count  [sta::endpoint_violation_count $side]

  title "[string totitle $check] slack by clock group"
  record [format "  %-10s %10s %12s %8s" group "WNS (ps)" "TNS (ps)" failing]
  dict set groups all [dict create worst $worst tns $tns failing $count]
  dict for {group values} $groups {
    set row [format "%-10s %10s %12s %8d" $group [ps [dict get $values worst]] \
               [ps [dict get $values tns]] [dict get $values failing]]
    record "  $row"
    lappend rows [format "%-6s %-6s %-6s %s" $corner $mode $check $row]
  }

  verdict $check [expr {$worst >= 0.0 && $count == 0}] \
    "WNS [ps $worst] ps, TNS [ps $tns] ps, $count failing endpoints"
}

# ============================================================================
# Slice boundary
# ============================================================================
# Slice pins by port and by slice and direction, clock left out
set ports [dict create]
set sides [dict create]
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set port [regsub {\[\d+\]$} [get_name $pin] ""]
    if {$port eq "clk"} {
      continue
    }
    dict lappend ports $port $pin
    dict lappend sides "$slice [get_property $pin direction]" $pin
  }
}

proc owner {pin} {
  if {[regexp {^(u_slice\d)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return spine
}

proc path_line {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  return [format "%10s  %-8s -> %-8s  %s -> %s" [ps [get_property $path slack]] \
            [owner $start] [owner $end] [get_full_name $start] [get_full_name $end]]
}

proc worst_through {side pins count} {
  return [lrange [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                    -group_path_count $count -endpoint_path_count 1] 0 [expr {$count - 1}]]
}

foreach check $checks {
  set side [dict get {setup max hold min} $check]

  title "Worst $check paths across a slice boundary"
  record [format "  %10s  %-8s    %-8s  %s" "slack (ps)" from to "startpoint -> endpoint"]
  set all_pins [concat {*}[dict values $ports]]
  foreach path [worst_through $side $all_pins $path_count] {
    record "  [path_line $path]"
  }

  record "\nWorst $check path through each slice port"
  foreach port [lsort [dict keys $ports]] {
    set path [worst_through $side [dict get $ports $port] 1]
    if {[llength $path] == 0} {
      record [format "  %-12s %10s" $port "no path"]
    } else {
      record [format "  %-12s %s" $port [path_line $path]]
    }
  }

  record "\nWorst $check slack into and out of each slice"
  record [format "  %-10s %10s %10s" slice in out]
  foreach slice $slices {
    set row {}
    foreach direction {input output} {
      set path [worst_through $side [dict get $sides "$slice $direction"] 1]
      lappend row [expr {[llength $path] ? [ps [get_property $path slack]] : "none"}]
    }
    record [format "  %-10s %10s %10s" $slice {*}$row]
  }

  foreach direction {input output} {
    set pins {}
    foreach slice $slices {
      lappend pins {*}[dict get $sides "$slice $direction"]
    }
    record "\nWorst $check path through a slice $direction"
    sta::redirect_file_append_begin $report
    report_checks -path_delay $side -through $pins -fields {slew cap input_pins fanout} -digits 1
    sta::redirect_file_end
  }
}

finish
