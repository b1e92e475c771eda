# ----------------------------------------------------------------------------
# eco_taken_fold.tcl
# Taken bit into row bit 6 on spare gates
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The fold round makes the change and routes it. The hold round, run on the
# fold round's database and extraction, mends the hold and slew that the
# routing took away.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : ""}]
if {$round ni {fold hold}} {
  utl::error FLW 1101 "eco_taken_fold.tcl needs ECO_ROUND, fold or hold"
}
foreach name {ECO_START_ODB ECO_START_SPEF ECO_START_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 1101 "eco_taken_fold.tcl needs $name, an existing file"
  }
}
if {![info exists ::env(HOLD_BUF_CELL)]} {
  utl::error FLW 1101 "eco_taken_fold.tcl needs HOLD_BUF_CELL, the platform's hold buffer"
}
foreach name {ECO_SETUP_MARGIN HOLD_SLACK_MARGIN} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 1101 "eco_taken_fold.tcl needs $name, a margin in ps"
  }
}
set_thread_count $::env(NUM_CORES)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc micron {length} {
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_summary {label} {
  utl::info FLW 1111 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Slack in ps of every endpoint below the limit, by pin name
proc endpoint_slacks {delay limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    dict set slacks [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
  }
  return $slacks
}

# Endpoints within the window are kept before a round, so that those it
# makes worse can be found after routing. One missing had at least the
# window. The extraction of unchanged nets moved slack by up to 0.4 ps on
# V4b, so an endpoint must lose more than the tolerance to count.
set slack_window    60
set slack_tolerance 1.0

# Endpoints now below the limit that lost more than the tolerance, each as
# pin, slack before and slack now
proc losses {delay before limit} {
  set lost {}
  dict for {pin slack} [endpoint_slacks $delay $limit] {
    set was [expr {[dict exists $before $pin] ? [dict get $before $pin] : $::slack_window}]
    if {$slack < $was - $::slack_tolerance} {
      lappend lost [list $pin $was $slack]
    }
  }
  return $lost
}

# Pins over their slew limit, each as pin and slack in ps
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend misses [list $pin $slack]
    }
  }
  return $misses
}

proc endpoint_slack {pin delay} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay] 0]
  if {$path eq ""} {
    utl::error FLW 1124 "No $delay path to $pin"
  }
  return [expr {[$path slack] * 1e12}]
}

# ============================================================================
# Changes and routing
# ============================================================================
# Master, place and orientation of every instance, and the pins of every
# signal net, so that the nets whose pins changed can be found afterwards
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

proc snapshot {} {
  set ::before_inst [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::before_net [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::before_net [$net getName] [net_pins $net]
    }
  }
}

# Only the cells added since the snapshot move in legalization
proc place_added {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_inst [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every net whose pins changed, or that reaches a changed cell, are
# destroyed. Returns the counts of added, resized and moved cells and of
# nets routed again.
proc clear_changed_nets {} {
  set block [ord::get_db_block]
  set counts {added 0 resized 0 moved 0 rerouted 0}
  set changed_insts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before_inst $name]} {
      dict incr counts added
      dict set changed_insts $name 1
      continue
    }
    lassign [dict get $::before_inst $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict incr counts resized
      dict set changed_insts $name 1
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict incr counts moved
      dict set changed_insts $name 1
    }
  }

  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $::before_net $name]} {
      continue
    }
    set dirty [expr {[dict get $::before_net $name] ne [net_pins $net]}]
    if {!$dirty} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
          set dirty 1
          break
        }
      }
    }
    if {$dirty && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict incr counts rerouted
    }
  }
  return $counts
}

# The router can stop on a pin that has no access point next to the kept
# wires (DRT-1231). As in the repair stage, every signal wire is then
# destroyed and routed again on the kept guides, and a second failure stops
# the stage.
proc route_again_on_access {route_args} {
  set block [ord::get_db_block]
  if {![catch {detailed_route {*}$route_args} message]} {
    return
  }
  set log [file join $::env(LOG_DIR) "$::env(RUN_LOG_NAME_STEM).log"]
  set pins {}
  if {[file exists $log]} {
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $channel
  }
  if {[llength $pins] == 0} {
    utl::error FLW 1121 "Detailed routing failed ($message) and names no pin without access"
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1122 "No access point at [lsort -unique $pins]: the wires of all $destroyed routed nets\
    are destroyed and routed again on the kept guides"
  if {[catch {detailed_route {*}$route_args} message]} {
    utl::error FLW 1123 "Detailed routing failed again after the full reroute: $message"
  }
}

# Incremental routing of the cleared nets, antennas and fill. The database
# is written before extraction, which drops the router's min-area patches.
proc route_and_fill {} {
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_${::round}_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  route_again_on_access $route_args

  # Long nets routed again can break antenna rules again
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    route_again_on_access $route_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_${::round}_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    utl::error FLW 1114 "Nets are left unrouted after the $::round round"
  }

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Extracted once and read at each corner, as the final report and sign-off
# read it
proc extract_and_read {} {
  set spef $::env(OBJECTS_DIR)/6_eco_$::round.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# ============================================================================
# Hold round
# ============================================================================
# Each endpoint that the fold round left below the hold margin, with less
# slack than before the fold, gets hold buffers in front of it until the
# margin is met. The nets without parasitics after the edit are timed with
# their pins only, which reads hold short, never long.
set hold_list $::env(REPORTS_DIR)/6_eco_hold.txt
set slew_list $::env(REPORTS_DIR)/6_eco_slew.txt
set hold_cell $::env(HOLD_BUF_CELL)
set hold_buffers_max 6
if {$round eq "hold"} {
  if {![file exists $hold_list]} {
    utl::error FLW 1125 "The hold round needs the fold round's list $hold_list"
  }
  set channel [open $hold_list]
  set endpoints {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line ne ""} {
      if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
          || ![string is double -strict [lindex $line 2]]} {
        utl::error FLW 1125 "Line '$line' of $hold_list is not a pin and two slacks"
      }
      lappend endpoints $line
    }
  }
  close $channel
  if {![file exists $slew_list]} {
    utl::error FLW 1125 "The hold round needs the fold round's list $slew_list"
  }
  set channel [open $slew_list]
  set slew_nets [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
  close $channel
  if {[llength $endpoints] == 0 && [llength $slew_nets] == 0} {
    utl::info FLW 1126 "The fold left no endpoint short of hold and no slew miss, so its database stands"
    exit
  }

  read_db $::env(ECO_START_ODB)
  set block [ord::get_db_block]
  # The flow's own stages bar these cells, and both rounds must too, before
  # any insertion or repair. Repair rounds without the bar took 157 HB delay
  # cells as repeaters and lost 56 ps.
  set_dont_use $::env(DONT_USE_CELLS)
  # Parasitics before constraints, as in the repair stage: the constraints
  # take each clock's mean arrival at the port registers as they are read
  source $::env(LAYER_PARASITICS_FILE)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_START_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_START_SDC)
  set_propagated_clock [all_clocks]
  eco_summary "Before the hold round"
  set hold_before  [endpoint_slacks min $slack_window]
  set setup_before [endpoint_slacks max $slack_window]

  remove_fillers
  snapshot
  global_route -start_incremental

  set margin $::env(HOLD_SLACK_MARGIN)
  foreach endpoint $endpoints {
    lassign $endpoint pin before folded
    set split [string last / $pin]
    set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$block findITerm "$inst_name/[string range $pin [expr {$split + 1}] end]"]
    if {$iterm eq "NULL"} {
      utl::error FLW 1125 "No pin $pin in $::env(ECO_START_ODB)"
    }
    set buffers 0
    while {[set hold [endpoint_slack $pin min]] < $margin && $buffers < $hold_buffers_max} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
        -location [list [micron $x] [micron $y]] -buffer_name hold -net_name net
      incr buffers
    }
    set setup [endpoint_slack $pin max]
    utl::info FLW 1127 [format "%s: hold %.1f ps before the fold, %.1f ps after it, %.1f ps with %d hold buffers,\
      setup %.1f ps" $pin $before $folded $hold $buffers $setup]
    if {$hold < $margin} {
      utl::warn FLW 1128 [format "%s stays %.1f ps short of the %.1f ps hold margin" $pin [expr {$margin - $hold}] $margin]
    }
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
      utl::warn FLW 1128 [format "%s keeps only %.1f ps of setup after its hold buffers" $pin $setup]
    }
  }

  # A net that the fold lengthened past its slew limit gets a repeater
  # halfway from its driver to its loads, which takes every load. The
  # driver is left as it is, because a larger cell would move in
  # legalization.
  foreach name $slew_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      utl::error FLW 1133 "No driven net $name in $::env(ECO_START_ODB)"
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [$driver getAvgXY] found x y
    set x [expr {($x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($y + $sum_y / [llength $loads]) / 2}]
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} {
      utl::error FLW 1133 "Net $name is not found once for timing"
    }
    insert_buffer -buffer_cell $::env(ECO_TAKEN_BUFFER) -net $sta_net \
      -load_pins [get_pins -of_objects $sta_net -filter "direction==input"] \
      -location [list [micron $x] [micron $y]] -buffer_name load_slew -net_name net
    utl::info FLW 1134 [format "%s: %d loads behind a %s at (%.1f, %.1f) um" $name [llength $loads] \
      $::env(ECO_TAKEN_BUFFER) [micron $x] [micron $y]]
  }

  place_added
  set counts [clear_changed_nets]
  utl::info FLW 1113 "The hold round added [dict get $counts added] cells;\
    [dict get $counts rerouted] routed nets are routed again"
  route_and_fill

  extract_and_read
  eco_summary "After the hold round, extracted"
  puts [format "%-60s  %10s  %10s  %10s" Endpoint "Before" "Fold" "Hold round"]
  foreach endpoint $endpoints {
    lassign $endpoint pin before folded
    set hold [endpoint_slack $pin min]
    puts [format "%-60s  %10.1f  %10.1f  %10.1f" $pin $before $folded $hold]
    if {$hold < 0} {
      utl::warn FLW 1129 [format "%s misses hold by %.1f ps after the hold round" $pin [expr {-$hold}]]
    }
  }

  foreach miss [slew_misses] {
    lassign $miss pin slack
    utl::warn FLW 1135 [format "%s misses its slew limit by %.1f ps after the hold round" $pin [expr {-$slack}]]
  }

  # The router also moves neighbours and clock trunks, so every endpoint is
  # held to its slack before the round
  foreach delay {min max} before [list $hold_before $setup_before] kind {hold setup} {
    foreach loss [losses $delay $before 0] {
      lassign $loss pin was slack
      utl::warn FLW 1132 [format "%s misses %s by %.1f ps after the hold round, against %.1f ps before it" \
        $pin $kind [expr {-$slack}] $was]
    }
  }
  exit
}

# ============================================================================
# Fold round
# ============================================================================
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Bits of one position in stk_entry and in the index entry
set entry_bits 13
set taken_bit  0
set hash_bit   7
set index_bits 8
set row_bit    6

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Port behind a net, through buffers only
proc source_port {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set ports [$net getBTerms]
  return [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : ""}]
}

# ============================================================================
# Columns, positions and spares
# ============================================================================
# Columns are numbered from the east edge, as spare_gates.tcl numbers them
set columns {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SPARE_ANCHOR_MASTER)} {
    if {![regexp {^g_position\\?\[(\d+)\\?\]\.} [$inst getName] -> position]} {
      utl::error FLW 1102 "Weight macro [$inst getName] names no position"
    }
    dict lappend columns [lindex [$inst getLocation] 0] $position
    dict set macros $position $inst
  }
}
set column_of {}
set group 0
foreach x [lsort -integer -decreasing [dict keys $columns]] {
  foreach position [dict get $columns $x] {
    dict set column_of $position $group
  }
  incr group
}
set positions [lsort -integer [dict keys $macros]]

set spare_cell [lsearch -inline -glob $::env(SPARE_CELLS) XOR2*]
if {$spare_cell eq ""} {
  utl::error FLW 1102 "SPARE_CELLS holds no XOR2 for the fold"
}
set spare_type [lindex [split $spare_cell _] 0]
utl::info FLW 1103 "[llength $positions] positions in [dict size $columns] columns, spares of $spare_type"

# A free spare has every input on its column's tie net and no output net.
# The stage stops when a column has fewer than its positions, because the
# database is then not the one the spares were left in.
set free {}
dict for {x members} $columns {
  set column [dict get $column_of [lindex $members 0]]
  set tie_net [$block findNet "spare_${column}_low"]
  if {$tie_net eq "NULL"} {
    utl::error FLW 1104 "Column $column has no spare tie net spare_${column}_low"
  }
  dict set free $column {}
  for {set copy 0} {[set spare [$block findInst "spare_${column}_${spare_type}_$copy"]] ne "NULL"} {incr copy} {
    set unused 1
    foreach iterm [$spare getITerms] {
      if {([$iterm isInputSignal] && [$iterm getNet] ne $tie_net)
          || ([$iterm isOutputSignal] && [$iterm getNet] ne "NULL")} {
        set unused 0
      }
    }
    if {$unused} {
      dict lappend free $column $spare
    }
  }
  if {[llength [dict get $free $column]] < [llength $members]} {
    utl::error FLW 1110 "Column $column has [llength [dict get $free $column]] free $spare_type spares\
      for [llength $members] positions"
  }
}

# ============================================================================
# Row gates and taken nets
# ============================================================================
# Row bit 6 leaves each position as bit 6 of its index entry, which feeds
# both the weight macro's read address and the index store. Its gate is an
# XOR2 or XNOR2 of the entry's hash bit, from an stk_entry pin, and the
# registered address part, which arrives far earlier. The fold goes on the
# address input, so that the row gate keeps its loads and the hash path
# gains no delay.
set nets_of {}
foreach position $positions {
  set row_name "store_entries\[[expr {$index_bits * $position + $row_bit}]\]"
  set row_net [$block findNet [string map {[ \\[ ] \\]} $row_name]]
  if {$row_net eq "NULL" || [set driver [$row_net getFirstOutput]] eq "NULL"} {
    utl::error FLW 1105 "Position $position has no driven row net $row_name"
  }
  set gate [$driver getInst]
  if {[string first "g_position\\\[$position\\\].u_position/" [$gate getName]] != 0
      || ![regexp {^XN?OR2} [[$gate getMaster] getName]]} {
    utl::error FLW 1106 "Row bit of position $position comes from [$gate getName]\
      ([[$gate getMaster] getName]), not from an XOR2 or XNOR2 of its own"
  }
  set row_pin "[$gate getName]/[[$driver getMTerm] getName]"

  # The read address bit must lie in the row net's fan-out
  set address [[dict get $macros $position] findITerm "raddr_in\[$row_bit\]"]
  set reached 0
  set nets [list $row_net]
  for {set level 0} {$level < 6 && !$reached} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$iterm eq $address} {
          set reached 1
        } elseif {[$iterm isInputSignal] && [set out [output_net [$iterm getInst]]] ne "NULL"} {
          lappend next $out
        }
      }
    }
    set nets $next
  }
  if {!$reached} {
    utl::error FLW 1107 "Row net [$row_net getName] does not reach raddr_in\[$row_bit\] of position $position"
  }

  set hash_port "stk_entry\[[expr {$entry_bits * $position + $hash_bit}]\]"
  set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set hash_inputs [lmap iterm $inputs {expr {[source_port [$iterm getNet]] eq $hash_port ? $iterm : [continue]}}]
  if {[llength $inputs] != 2 || [llength $hash_inputs] != 1} {
    utl::error FLW 1108 "Row gate [$gate getName] of position $position has no single input from $hash_port"
  }
  set address_input [lindex [lmap iterm $inputs {expr {$iterm in $hash_inputs ? [continue] : $iterm}}] 0]

  # Only the buffered copies of the taken bit are tapped. The pin's own net
  # is left alone, so that the pin stays within its 10 fF.
  set taken_port [$block findBTerm "stk_entry\[[expr {$entry_bits * $position + $taken_bit}]\]"]
  if {$taken_port eq "NULL" || [$taken_port getNet] eq "NULL"} {
    utl::error FLW 1109 "No stk_entry pin for the taken bit of position $position"
  }
  set taken_nets {}
  set nets [list [$taken_port getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]
            && [set out [output_net [$iterm getInst]]] ne "NULL"} {
          lappend taken_nets $out
          lappend next $out
        }
      }
    }
    set nets $next
  }
  if {[llength $taken_nets] == 0} {
    utl::error FLW 1109 "The taken bit of position $position has no buffered net"
  }
  dict set nets_of $position [list $row_net $gate $row_pin $address_input $taken_port $taken_nets]
}

# ============================================================================
# Timing before the change
# ============================================================================
# Parasitics before constraints, as in the repair stage: the constraints
# take each clock's mean arrival at the port registers as they are read
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
eco_summary "Before the change"

set hold_before  [endpoint_slacks min $slack_window]
set setup_before [endpoint_slacks max $slack_window]

# Setup and hold slack through a row gate's output
proc row_slack {position} {
  set pin [lindex [dict get $::nets_of $position] 2]
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay] 0]
    if {$path eq ""} {
      utl::error FLW 1120 "No $delay path through $pin"
    }
    lappend slacks [expr {[$path slack] * 1e12}]
  }
  return $slacks
}

set before_slack {}
foreach position $positions {
  dict set before_slack $position [row_slack $position]
}

# ============================================================================
# Spare choice
# ============================================================================
# Positions with the least setup slack choose first, each the free spare of
# its column with the least wire out from the row gate and back, plus the
# wire from the nearest buffered copy of its taken bit
proc taken_pin {taken_nets spot} {
  set best ""
  foreach net $taken_nets {
    foreach iterm [$net getITerms] {
      set length [distance [center [$iterm getInst]] $spot]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $net $length]
      }
    }
  }
  return $best
}

set order [lsort -real -index 1 [lmap position $positions {
  list $position [lindex [dict get $before_slack $position] 0]
}]]
set chosen {}
foreach item $order {
  set position [lindex $item 0]
  lassign [dict get $nets_of $position] row_net gate row_pin address_input taken_port taken_nets
  set column [dict get $column_of $position]
  set best ""
  foreach spare [dict get $free $column] {
    set spot [center $spare]
    set length [expr {2 * [distance [center $gate] $spot] + [lindex [taken_pin $taken_nets $spot] 1]}]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $spare $length]
    }
  }
  dict set chosen $position [lindex $best 0]
  dict set free $column [lsearch -all -inline -not -exact [dict get $free $column] [lindex $best 0]]
}

remove_fillers
snapshot

# ============================================================================
# Fold
# ============================================================================
# The fold gate takes the address part and the taken bit and drives the row
# gate's address input. Spares and their tie nets are dont_touch, which
# blocks every change of their pins, so the mark is lifted for the edit and
# put back on the tie net.
proc fold_taken {position cell} {
  lassign [dict get $::nets_of $position] row_net gate row_pin address_input taken_port taken_nets
  set block [ord::get_db_block]
  set taken_net [lindex [taken_pin $taken_nets [center $cell]] 0]
  set prefix [string range [$gate getName] 0 [string last / [$gate getName]]]
  set folded_name "${prefix}address_taken_$::row_bit"
  if {[set folded_net [$block findNet $folded_name]] eq "NULL"} {
    set folded_net [odb::dbNet_create $block $folded_name]
    dict set ::address_of $position [$address_input getNet]
    $address_input disconnect
    $address_input connect $folded_net
  }

  $cell setDoNotTouch 0
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
      if {$tie_net ne "NULL"} {
        $tie_net setDoNotTouch 0
        $iterm disconnect
        $tie_net setDoNotTouch 1
      }
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  [lindex $inputs 0] connect [dict get $::address_of $position]
  [lindex $inputs 1] connect $taken_net
  $output connect $folded_net
  dict set ::taken_of $position $taken_net
}

# A spare that is not kept goes back to its tie net, unconnected and dont_touch
proc unfold_spare {spare tie_net} {
  $tie_net setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tie_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  $tie_net setDoNotTouch 1
  $spare setDoNotTouch 1
}

# Setup is projected from the start database's extraction by the change
# that placement estimates give, since the estimates alone read the routed
# row paths up to 120 ps off (run V3)
proc projected {position} {
  return [expr {[lindex [dict get $::before_slack $position] 0] + [lindex [row_slack $position] 0]
                - [dict get $::estimate_before $position]}]
}

global_route -start_incremental

estimate_parasitics -placement
set estimate_before {}
foreach position $positions {
  dict set estimate_before $position [lindex [row_slack $position] 0]
}
foreach position $positions {
  fold_taken $position [dict get $chosen $position]
}
estimate_parasitics -placement

# A spare that leaves less than the margin cannot serve. A new fold gate of
# the spare's cell is then put beside the row gate, and the spare is freed.
set margin $::env(ECO_SETUP_MARGIN)
set added_cells {}
set short {}
set projection {}
foreach position $positions {
  set spare [dict get $chosen $position]
  set slack [projected $position]
  dict set projection $position $slack
  if {$slack >= $margin} {
    utl::info FLW 1112 [format "Position %2d: %s folds %s in, setup projected at %.1f ps" $position \
      [$spare getName] [[dict get $taken_of $position] getName] $slack]
    continue
  }
  lassign [dict get $nets_of $position] row_net gate
  unfold_spare $spare [$block findNet "spare_[dict get $column_of $position]_low"]
  set prefix [string range [$gate getName] 0 [string last / [$gate getName]]]
  set cell [odb::dbInst_create $block [$spare getMaster] "${prefix}taken_fold_$row_bit"]
  $cell setLocation {*}[$gate getLocation]
  $cell setPlacementStatus PLACED
  fold_taken $position $cell
  dict set chosen $position $cell
  lappend added_cells $cell
  lappend short $position
  utl::info FLW 1115 [format "Position %2d: %s, %.1f um from the row gate, would leave %.1f ps of setup,\
    so %s is added beside the gate" $position [$spare getName] [micron [distance [center $gate] [center $spare]]] \
    $slack [$cell getName]]
}

# Where the taken bit still reaches a new fold gate late, a buffer at the
# taken pin drives the fold gate alone. A repeater on the buffered taken net
# only added its own delay (position 16 of V3).
if {[llength $short] > 0} {
  estimate_parasitics -placement
}
foreach position $short {
  if {[projected $position] >= $margin} {
    continue
  }
  lassign [dict get $nets_of $position] row_net gate row_pin address_input taken_port taken_nets
  set master [[ord::get_db] findMaster $::env(ECO_TAKEN_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 1116 "No taken repeater cell $::env(ECO_TAKEN_BUFFER)"
  }
  set cell [dict get $chosen $position]
  set prefix [string range [$gate getName] 0 [string last / [$gate getName]]]
  set repeater [odb::dbInst_create $block $master "${prefix}taken_repeater"]
  $repeater setLocation {*}[[[[lindex $taken_nets 0] getFirstOutput] getInst] getLocation]
  $repeater setPlacementStatus PLACED
  set repeated_net [odb::dbNet_create $block "${prefix}taken_repeated"]
  foreach iterm [$repeater getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$taken_port getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $repeated_net
    }
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [dict get $taken_of $position]} {
      $iterm disconnect
      $iterm connect $repeated_net
    }
  }
  dict set taken_of $position $repeated_net
  lappend added_cells $repeater
  utl::info FLW 1117 [format "Position %2d: the taken bit would reach %s late, so %s repeats it from %s" \
    $position [$cell getName] [$repeater getName] [$taken_port getName]]
}

# Only the new cells move in legalization
if {[llength $added_cells] > 0} {
  place_added

  estimate_parasitics -placement
  foreach position $short {
    set slack [projected $position]
    dict set projection $position $slack
    utl::info FLW 1118 [format "Position %2d: %s folds %s in, setup projected at %.1f ps" $position \
      [[dict get $chosen $position] getName] [[dict get $taken_of $position] getName] $slack]
    if {$slack < $margin} {
      utl::warn FLW 1119 [format "Position %2d stays %.1f ps short of the %.1f ps setup margin" $position \
        [expr {$margin - $slack}] $margin]
    }
  }
}

# ============================================================================
# Routing
# ============================================================================
set counts [clear_changed_nets]
utl::info FLW 1113 "The fold used [expr {[llength $positions] - [llength $short]}] spares, added\
  [dict get $counts added] cells, resized [dict get $counts resized] and moved [dict get $counts moved];\
  [dict get $counts rerouted] routed nets are routed again"
route_and_fill

# ============================================================================
# Timing after the change
# ============================================================================
extract_and_read
eco_summary "After the fold, extracted"

puts [format "%-8s  %-40s  %9s  %12s  %11s  %11s  %10s" Position "Fold gate" Projected \
  "Setup before" "Setup after" "Hold before" "Hold after"]
foreach position $positions {
  lassign [dict get $before_slack $position] setup_before_row hold_before_row
  lassign [row_slack $position] setup_after_row hold_after_row
  puts [format "%-8d  %-40s  %9.1f  %12.1f  %11.1f  %11.1f  %10.1f" $position \
    [[dict get $chosen $position] getName] [dict get $projection $position] \
    $setup_before_row $setup_after_row $hold_before_row $hold_after_row]
}

# A routed net can come out far shorter than its frozen route. On V4b the
# taken bit of position 10 lost 44 ps of wire so, and the index store's
# write data fell to -3.6 ps of hold. Such endpoints go to the hold round.
set short_hold [losses min $hold_before $::env(HOLD_SLACK_MARGIN)]
set channel [open $hold_list w]
foreach loss $short_hold {
  lassign $loss pin was slack
  puts $channel [list $pin [format %.2f $was] [format %.2f $slack]]
}
close $channel
utl::info FLW 1130 "[llength $short_hold] endpoints fell below the $::env(HOLD_SLACK_MARGIN) ps hold margin,\
  listed in $hold_list"

# The fold adds a pin and wire to the address and taken nets. On V4c this
# took the taken net of position 14, 150 um long on a BUFx2, 11 ps past its
# slew limit. Such nets go to the hold round, and other misses are named.
set fold_nets {}
foreach position $positions {
  lappend fold_nets [dict get $address_of $position] [dict get $taken_of $position] \
    [output_net [dict get $chosen $position]]
}
set fold_nets [lsort -unique $fold_nets]
set slew_nets {}
foreach miss [slew_misses] {
  lassign $miss pin slack
  set iterm [expr {[string first / $pin] < 0 ? "NULL" : [sta::sta_to_db_pin [get_pins $pin]]}]
  if {$iterm ne "NULL" && [lsearch -exact $fold_nets [$iterm getNet]] >= 0} {
    lappend slew_nets [[$iterm getNet] getName]
  } else {
    utl::warn FLW 1136 [format "%s misses its slew limit by %.1f ps after the fold, on a net that it left alone" \
      $pin [expr {-$slack}]]
  }
}
set slew_nets [lsort -unique $slew_nets]
set channel [open $slew_list w]
foreach name $slew_nets {
  puts $channel $name
}
close $channel
utl::info FLW 1137 "[llength $slew_nets] nets of the fold miss their slew limit, listed in $slew_list"

foreach loss [losses max $setup_before 0] {
  lassign $loss pin was slack
  utl::warn FLW 1131 [format "%s misses setup by %.1f ps after the fold, against %.1f ps before" $pin \
    [expr {-$slack}] $was]
}
