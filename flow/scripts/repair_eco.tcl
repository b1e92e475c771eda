# ----------------------------------------------------------------------------
# repair_eco.tcl
# Timing and slew repair on the routed database, as a stage of its own
# ----------------------------------------------------------------------------
# Reads the routed and filled database with the flow's extracted parasitics
# at every corner, repairs slew, capacitance, setup and hold, legalizes only
# the cells that the repair added or resized, and routes again only the nets
# whose pins were added, removed or moved. The result is the stage's
# 6_1_fill.odb and .sdc in the flow variant of the run, from which the flow's
# final report and GDS steps make the 6_final files.
#
# REPAIR_ODB   routed database (6_1_fill.odb of the base flow)
# REPAIR_SPEF  its extracted parasitics (6_final.spef of the base flow)
# REPAIR_SDC   constraints, read with the clock tree built
#
# The stage runs in rounds, each on the last round's database and extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {REPAIR_ODB REPAIR_SPEF REPAIR_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 1001 "repair_eco.tcl needs $name, an existing file"
  }
}
if {![info exists ::env(REPAIR_VT_FLAVOURS)] || [llength $::env(REPAIR_VT_FLAVOURS)] < 2} {
  utl::error FLW 1001 "repair_eco.tcl needs REPAIR_VT_FLAVOURS, cell name endings from fast to slow"
}
if {![info exists ::env(REPAIR_CLOCK_BUFFER)]} {
  utl::error FLW 1001 "repair_eco.tcl needs REPAIR_CLOCK_BUFFER, a buffer cell"
}
if {![info exists ::env(REPAIR_ACCESS_PINS)]} {
  utl::error FLW 1001 "repair_eco.tcl needs REPAIR_ACCESS_PINS, a file for pins without access"
}
foreach name {REPAIR_SETUP_MARGIN REPAIR_SLEW_MARGIN REPAIR_CLOCK_SLEW REPAIR_ACCESS_WINDOW REPAIR_ACCESS_SESSION REPAIR_ACCESS_SESSIONS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 1001 "repair_eco.tcl needs $name, a number"
  }
}
set_thread_count $::env(NUM_CORES)

read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]
# The flow's stages bar these cells themselves. Without them the first two
# rounds on V4b took HB1xp67 delay cells as wire repeaters (172 to 196 ps of
# slew on the worst path of the second round).
set_dont_use $::env(DONT_USE_CELLS)
# The parasitics come first: the constraints take each clock's mean arrival
# at the port registers as they are read, and on T15 without wires they took
# a register 34 ps late, which hid a 15 ps hold miss on a scan input.
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

proc repair_summary {label} {
  set wns [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 1002 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label [expr {$wns * 1e12}] [expr {$hold * 1e12}] $slews $caps]
}
repair_summary "Before the repair"

remove_fillers

# ============================================================================
# Snapshot
# ============================================================================
# Master, place and orientation of every instance, and the pins of every
# signal net, so that the nets whose pins changed can be found afterwards
set before_inst [dict create]
foreach inst [$block getInsts] {
  dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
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
set before_net [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before_net [$net getName] [net_pins $net]
}

# ============================================================================
# Hold by threshold voltage
# ============================================================================
# A hold buffer needs a detailed route of the changed nets, which on the top
# sweeps the whole die (runs/top_route.rst). A cell of the same function in
# a slower threshold-voltage flavour whose layout differs only in its
# implant layers keeps every pin and wire where it is, so each endpoint
# below the hold margin first has the cells of its data path, from the
# endpoint back, set to the next slower flavour (REPAIR_VT_FLAVOURS, fast to
# slow), one at a time, as long as the cell's output keeps the setup margin
# and the endpoint gains; registers keep theirs. Buffers then serve what is
# left. A swap that fails either test is taken back. The swaps come before
# the incremental global routing: every net that a cell touches inside it
# loses its wires when it ends (T16's first repair left the four nets of its
# two swapped buffers unrouted).
proc same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return 0
    }
  }
  return [expr {[llength [$a getMTerms]] == [llength [$b getMTerms]]}]
}

# The flavour next to a cell's in REPAIR_VT_FLAVOURS, one step slower (+1)
# or faster (-1), if the platform has it with the same footprint and the
# flow does not bar it; else ""
proc next_flavour {name step} {
  set flavours $::env(REPAIR_VT_FLAVOURS)
  for {set i 0} {$i < [llength $flavours]} {incr i} {
    set suffix [lindex $flavours $i]
    if {![string match "*$suffix" $name]} {
      continue
    }
    set k [expr {$i + $step}]
    if {$k < 0 || $k >= [llength $flavours]} {
      return ""
    }
    set other "[string range $name 0 end-[string length $suffix]][lindex $flavours $k]"
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $other]} {
        return ""
      }
    }
    set master [[ord::get_db] findMaster $other]
    if {$master eq "NULL" || [llength [get_lib_cells -quiet */$other]] == 0
        || ![same_footprint [[ord::get_db] findMaster $name] $master]} {
      return ""
    }
    return $other
  }
  return ""
}
proc slower_flavour {name} {
  return [next_flavour $name 1]
}

set vt_swapped [dict create]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(REPAIR_SETUP_MARGIN)
# Names first: a timing query in between would invalidate the paths
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  lappend endpoints [list [get_full_name [get_property $path endpoint]] $pins]
}
set endpoints [lmap entry $endpoints {
  lassign $entry endpoint pins
  set cells {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] == 0} {
      lappend cells [get_full_name $cell]
    }
  }
  list $endpoint [lreverse $cells]
}]
foreach entry $endpoints {
  lassign $entry endpoint cells
  set pin [get_pins $endpoint]
  foreach name $cells {
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} {
      break
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set slower [slower_flavour $master]
    if {$slower eq ""} {
      continue
    }
    replace_cell $cell $slower
    set setup {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend setup [get_property $output slack_max]
    }
    set gained [get_property $pin slack_min]
    if {$gained <= $slack || [llength $setup] == 0 || [tcl::mathfunc::min {*}$setup] < $setup_margin} {
      replace_cell $cell $master
      continue
    }
    if {![dict exists $vt_swapped $name]} {
      dict set vt_swapped $name $master
    }
    utl::info FLW 1021 [format "%s: %s from %s to %s, hold %.2f to %.2f ps" \
      $endpoint $name $master $slower $slack $gained]
  }
}
utl::info FLW 1022 "[dict size $vt_swapped] cells set to a slower threshold-voltage flavour for hold"

# ============================================================================
# Slew by threshold voltage
# ============================================================================
# With REPAIR_SLEW_VT = 1, the driver of each net over its slew limit is set
# to the next faster flavour in place, as far as the fastest one that the
# flow allows, as long as its outputs keep the hold margin; registers keep
# theirs. repair_design, which follows, buffers what is left, and those
# buffers need the nets routed again. The top sets it: repair_design reads
# no wires of its own on the routed database (EST-0027), and left the
# init_row[5] inverter, whose net runs to all four slices, at 321.4 ps
# against 320 ps at SS on the end-to-end run's top, without a change.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set over {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend over [lindex $line 0]
    }
  }
  return [lsort -unique $over]
}
proc slew_driver {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    return ""
  }
  if {[get_property $pin direction] ne "output"} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      return ""
    }
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
    return ""
  }
  return [get_full_name $cell]
}
set slew_swapped [dict create]
if {[env_var_equals REPAIR_SLEW_VT 1]} {
  set drivers {}
  foreach name [slew_violators] {
    set driver [slew_driver $name]
    if {$driver ne ""} {
      lappend drivers $driver
    }
  }
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set net_pins [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]] {get_full_name $pin}]
    set current $master
    set met 0
    while {[set faster [next_flavour $current -1]] ne ""} {
      replace_cell $cell $faster
      set hold {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend hold [get_property $output slack_min]
      }
      if {[llength $hold] == 0 || [tcl::mathfunc::min {*}$hold] < $hold_margin} {
        break
      }
      set current $faster
      set over [slew_violators]
      if {[llength [lmap pin $net_pins {expr {$pin in $over ? $pin : [continue]}}]] == 0} {
        set met 1
        break
      }
    }
    if {!$met} {
      replace_cell $cell $master
      utl::info FLW 1024 "$name ($master): no faster flavour meets the slew limit and the hold margin"
      continue
    }
    dict set slew_swapped $name $master
    utl::info FLW 1023 "$name: from $master to $current for slew"
  }
  utl::info FLW 1025 "[dict size $slew_swapped] cells set to a faster threshold-voltage flavour for slew"
}

# ============================================================================
# Repair
# ============================================================================
global_route -start_incremental

# Registers over the clock-slew limit
source $::env(BPU_SCRIPTS)/clock_sinks.tcl

# Rerouted nets come out longer than estimated. On V4b the first round
# left a buffer at 388 ps against the 320 ps limit, so slew and capacitance
# are repaired with a margin.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN)

# repair_design leaves a port buffer's size: on V4c psum_value[66]'s BUFx6f
# stands 11 um from its pin and gave the port 80.24 ps against 80 ps after
# both rounds. Each output port over its transition limit has its buffer
# stepped up through PORT_DRIVE_BUFFERS, as at placement (port_drive.tcl).
proc outputs_over_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set over {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend over [lindex $line 0]
    }
  }
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  return [lsort -unique [lmap name $over {expr {$name in $outputs ? $name : [continue]}}]]
}
if {[info exists ::env(PORT_DRIVE_BUFFERS)]} {
  set sizes $::env(PORT_DRIVE_BUFFERS)
  set stepped_ports {}
  for {set step 0} {$step < [llength $sizes]} {incr step} {
    set stepped 0
    foreach name [outputs_over_limit] {
      set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
      set inst [get_cells -of_objects $driver]
      set size [lsearch -exact $sizes [get_property $inst ref_name]]
      if {$size >= 0 && $size + 1 < [llength $sizes]} {
        replace_cell $inst [lindex $sizes [expr {$size + 1}]]
        lappend stepped_ports $name
        incr stepped
      }
    }
    if {$stepped == 0} {
      break
    }
  }
  utl::info FLW 1015 "[llength [lsort -unique $stepped_ports]] output port buffers stepped up"
}
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_summary "After the repair, before routing"

# Only new and resized cells move in legalization; a cell set to another
# flavour in place has the same outline and stays
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_inst $name]} {
    continue
  }
  if {[lindex [dict get $before_inst $name] 0] eq [[$inst getMaster] getName] || [dict exists $vt_swapped $name]
      || [dict exists $slew_swapped $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Changed nets
# ============================================================================
set added 0
set resized 0
set swapped 0
set moved 0
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_inst $name]} {
    incr added
    dict set changed_insts $name 1
    continue
  }
  lassign [dict get $before_inst $name] master location orient
  set now [[$inst getMaster] getName]
  set in_place [expr {([dict exists $vt_swapped $name] && [dict get $vt_swapped $name] eq $master)
                      || ([dict exists $slew_swapped $name] && [dict get $slew_swapped $name] eq $master)}]
  if {$master ne $now && $in_place && [same_footprint [[ord::get_db] findMaster $master] [$inst getMaster]]
      && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
    # Same pins and place: its wires stand
    incr swapped
  } elseif {$master ne $now} {
    incr resized
    dict set changed_insts $name 1
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    dict set changed_insts $name 1
  }
}
set removed [expr {[dict size $before_inst] + $added - [llength [$block getInsts]]}]

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  # Reconnecting a pin already drops the net's wire (V4c's second round:
  # all 18 nets of its 9 hold buffers had none left), so every dirty net
  # is counted, and the wires that are left are destroyed
  if {$dirty} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 1003 "Repair added $added cells, removed $removed, resized $resized, set $swapped to another flavour in place and moved $moved; $rerouted routed nets are routed again"

# ============================================================================
# Routing
# ============================================================================
# The router can stop on a pin that has no access point (DRT-1231). On
# V4b's repair this came in the third pass, on a cell that the repair had
# not touched, and on T14 on a register's D behind a new hold buffer. A
# second detailed_route in the same session then routed the whole design
# again (T14: 8,535 markers after its first pass, as the base's full route),
# so the round stops instead and writes the pins to REPAIR_ACCESS_PINS. The
# stage runs the round again in a new session, which routes again the nets
# of every cell within REPAIR_ACCESS_WINDOW um of those pins and moves new
# cells away from them before the first detailed_route. On T15's repair the
# second session stopped on two other pins, untouched scan inputs near the
# rerouted scan-input wires, so each session adds the pins that stopped it
# to those of the sessions before, up to REPAIR_ACCESS_SESSIONS sessions
# (REPAIR_ACCESS_SESSION is this one's number). A pin that fails again
# after its nets were routed again, or a failure in the last session, has
# every signal wire destroyed and routed on the kept guides, the flow's own
# full detailed route.
proc access_failures {} {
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
  return [lsort -unique $pins]
}

proc clear_access {pins} {
  set block [ord::get_db_block]
  set window [expr {int($::env(REPAIR_ACCESS_WINDOW) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $pins {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      utl::error FLW 1016 "Pin $name without access is not in the database"
    }
    set box [$inst getBBox]
    lappend boxes [list $name [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  set near {}
  set nets {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    foreach box $boxes {
      lassign $box name x0 y0 x1 y1
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
      if {[dict exists $::changed_insts [$inst getName]] && $inst ni $near} {
        lappend near $inst
        utl::info FLW 1017 [format "%s: %s (%s) is moved away" $name [$inst getName] [[$inst getMaster] getName]]
      }
    }
  }
  if {[llength $near] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $near} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach inst $near {
      dpl::set_padding_inst $inst 2 2
    }
    set padded [expr {![catch {detailed_placement} message]}]
    foreach inst $near {
      dpl::set_padding_inst $inst 0 0
    }
    if {!$padded} {
      utl::warn FLW 1020 "No room to move the cells away ($message); their nets are routed again in place"
      detailed_placement
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $near {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1018 "[llength $pins] pins without access: [llength $near] new or resized cells near them, [llength $nets] nets routed again"
}

proc route_again_on_access {route_args} {
  set block [ord::get_db_block]
  if {![catch {detailed_route {*}$route_args} message]} {
    return
  }
  set pins [access_failures]
  if {[llength $pins] == 0} {
    utl::error FLW 1006 "Detailed routing failed ($message) and names no pin without access"
  }
  set known {}
  if {[file exists $::env(REPAIR_ACCESS_PINS)]} {
    set channel [open $::env(REPAIR_ACCESS_PINS)]
    set known [read $channel]
    close $channel
  }
  set known [split [string trim $known] "\n"]
  set new_pins [lmap pin $pins {expr {$pin in $known ? [continue] : $pin}}]
  set again [lmap pin $pins {expr {$pin in $known ? $pin : [continue]}}]
  if {[llength $new_pins] > 0 && [llength $again] == 0 && $::env(REPAIR_ACCESS_SESSION) < $::env(REPAIR_ACCESS_SESSIONS)} {
    set channel [open $::env(REPAIR_ACCESS_PINS) w]
    puts $channel [join [concat $known $new_pins] "\n"]
    close $channel
    utl::error FLW 1019 "Session $::env(REPAIR_ACCESS_SESSION): no access point at $new_pins, written to $::env(REPAIR_ACCESS_PINS) with those of the sessions before for a new session"
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 1008 "No access point at $pins in session $::env(REPAIR_ACCESS_SESSION) of $::env(REPAIR_ACCESS_SESSIONS): the wires of all $destroyed routed nets are destroyed and routed again on the kept guides"
  if {[catch {detailed_route {*}$route_args} message]} {
    utl::error FLW 1009 "Detailed routing failed again after the full reroute: $message"
  }
}

# Pins that stopped the router in the round's last session
if {[file exists $::env(REPAIR_ACCESS_PINS)]} {
  set channel [open $::env(REPAIR_ACCESS_PINS)]
  set access_pins [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $access_pins] > 0} {
    clear_access $access_pins
  }
}

# With nothing changed, the routed database stands as it was read
global_route -end_incremental
if {$added + $removed + $resized + $moved + $rerouted == 0} {
  utl::info FLW 1005 "Nothing to route again ($swapped cells set to another flavour in place)"
  if {![design_is_routed]} {
    utl::error FLW 1004 "Nets are left unrouted by the repair"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_repair_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
route_again_on_access $route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  route_again_on_access $route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_repair_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 1004 "Nets are left unrouted after the repair"
}

# Extraction drops the router's min-area patches, and sign-off's routing
# check then failed on 1,100 wires of V4b, so the database is written first
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
repair_summary "After the repair, extracted"
