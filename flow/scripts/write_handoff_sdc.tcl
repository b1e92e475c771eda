# ----------------------------------------------------------------------------
# write_handoff_sdc.tcl
# Delivered SDC of a finished block, for one mode at one corner
# ----------------------------------------------------------------------------
# The mode files in constraints/ count each port budget from the mean clock
# arrival at the level's registers, through the sign-off tool's helper,
# which picks the register nearest the mean as a -reference_pin. Neither the
# helper nor the block's database is in a chip team's timing session, so
# this stage reads the mode file on the final layout at one corner, writes
# the constraints out, and replaces each reference pin by its clock arrival
# at that corner, added to an input delay and taken from an output delay:
# the late arrival for a -max delay and the early one for a -min delay, as
# the timer takes them. The file then stands alone.
#
# It also writes the port slacks of this session, the level's own timing on
# the mode file, with the checksums of the netlist and SPEF that it read;
# scripts/check_handoff_sdc.tcl compares the delivered file against them.
#
# Run with CORNERS set to one corner (as write_views.tcl), HANDOFF_MODE_SDC
# the mode file, HANDOFF_SDC the file to write, HANDOFF_RUN and
# HANDOFF_COMMIT the names that its header gives.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 981 "write_handoff_sdc.tcl takes one corner, not '$::env(CORNERS)'"
}
foreach name {HANDOFF_MODE_SDC HANDOFF_SDC HANDOFF_RUN HANDOFF_COMMIT HANDOFF_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 982 "$name is not set"
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# read_liberty.tcl unsets its own 'corner'
set view_corner [lindex $::env(CORNERS) 0]
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The flow's configuration exports FLOW_TEST_PINS_FREE, under which the top's
# mode file gives the flow's own constraints. Sign-off reads it without.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)

# The shift mode holds test_mode at 1, which holds every clock gate's SE at
# 1. In OpenSTA an ASAP7 clock gate whose SE is a constant 1 passes no rising
# edge, so the registers behind it would be left untimed in a chip team's
# session, while sign-off times them. The shift files therefore hold each
# gate's SE at 0, under which the gate passes the clock as its ENA allows;
# since ENA is not constant, every gated register is timed with the gate's
# clock arrival, as when test_mode opens it. The case is set before the mode
# file is read, so that the mean arrival and the register nearest it are
# taken over the gated registers too, as sign-off takes them; set after it,
# the mode file would take them over the ungated registers alone.
set gate_count 0
if {$::env(HANDOFF_MODE) eq "shift"} {
  set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
  set gate_count [llength $gates]
  if {$gate_count == 0} {
    utl::error FLW 988 "no clock gate in [file tail $::env(HANDOFF_MODE_SDC)]'s design"
  }
  set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# The reference register that the mode file took must be the one nearest the
# mean in the session that the file is written from
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  set taken($clock) $pin
}
foreach clock [array names taken] {
  set words [at_mean_arrival $clock]
  set now [expr {[set at [lsearch -exact $words -reference_pin]] < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
  if {$now ne $taken($clock)} {
    utl::error FLW 989 "$clock: the mode file took the reference register $taken($clock), but the register nearest the mean in this session is $now"
  }
}

# ============================================================================
# Registers the means were taken over
# ============================================================================
set header {}
set register_lines {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    continue
  }
  set count [dict size $pins]
  set mean [sta::time_sta_ui [dict get $means $view_corner]]
  lappend header [format "#   %s: mean %.1f ps over %d register clock pins" $name $mean $count]
  foreach pin [lsort [lmap pin [dict keys $pins] {get_full_name $pin}]] {
    lappend register_lines "$name $pin"
  }
}

# ============================================================================
# Constraints with the reference pins resolved
# ============================================================================
set written $::env(HANDOFF_SDC).written
file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel

set resolved {}
set body {}
set delay_pattern {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
foreach line $lines {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[string first "-reference_pin" $line] >= 0} {
    if {![regexp $delay_pattern $line -> command value before pin after]} {
      utl::error FLW 983 "Cannot resolve: $line"
    }
    set rest "$before$after"
    if {[regexp { -max( |$)} $rest]} {
      set side max
    } elseif {[regexp { -min( |$)} $rest]} {
      set side min
    } else {
      utl::error FLW 984 "No -max or -min: $line"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} {
      utl::error FLW 985 "No clock: $line"
    }
    if {![dict exists $resolved $pin $side]} {
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set found {}
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key key_clock key_corner key_edge
        if {$key_clock eq $clock && $key_corner eq $view_corner && $key_edge eq "rise"} {
          lappend found [sta::time_sta_ui $time]
        }
      }
      if {[llength $found] != 1} {
        utl::error FLW 986 "[llength $found] $side arrivals of $clock at $pin"
      }
      dict set resolved $pin $side [lindex $found 0]
      dict set resolved $pin clock $clock
    }
    # An input's data leaves the outside register at the arrival; an
    # output's is captured there, so its delay counts back from it
    set arrival [dict get $resolved $pin $side]
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set line [format "%s %.4f %s" $command $delay [string trim $rest]]
  }
  lappend body $line
}
file delete $written

dict for {pin values} $resolved {
  lappend header [format "#   %s: reference register clock pin %s, early %.4f ps, late %.4f ps" \
    [dict get $values clock] $pin \
    [expr {[dict exists $values min] ? [dict get $values min] : "nan"}] \
    [expr {[dict exists $values max] ? [dict get $values max] : "nan"}]]
}

set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# [string repeat - 76]"
puts $channel "# [file tail $::env(HANDOFF_SDC)]"
puts $channel "# $::env(DESIGN_NAME), mode $::env(HANDOFF_MODE), corner $view_corner"
puts $channel "# [string repeat - 76]"
puts $channel "# Generated by flow/scripts/write_handoff_sdc.tcl from the mode file"
puts $channel "# constraints/[file tail $::env(HANDOFF_MODE_SDC)] on the final layout of run $::env(HANDOFF_RUN)"
puts $channel "# (commit $::env(HANDOFF_COMMIT)). Do not edit."
puts $channel "#"
puts $channel "# Times in ps, capacitances in fF. Each port budget counts from the mean"
puts $channel "# clock arrival at the level's registers (every register clock pin of the"
puts $channel "# clock but the register files' and the clock gates'), taken at the register"
puts $channel "# nearest that mean at every corner. Its arrival on this layout at this"
puts $channel "# corner is added to each input delay and taken from each output delay:"
puts $channel "# the late arrival for a -max delay, the early one for a -min delay. The"
puts $channel "# values change with every new layout of the level. The registers are"
puts $channel "# listed in [file tail $::env(HANDOFF_SDC)].registers."
if {$gate_count > 0} {
  puts $channel "#"
  puts $channel "# test_mode holds every clock gate's SE at 1, under which OpenSTA passes no"
  puts $channel "# rising edge through the gate. The SE pins of all $gate_count clock gates are"
  puts $channel "# therefore held at 0 below, so that the registers behind them are timed."
}
puts $channel "#"
puts $channel [join $header \n]
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $body \n]
close $channel

set channel [open $::env(HANDOFF_SDC).registers w]
puts $channel "# Register clock pins over which [file tail $::env(HANDOFF_SDC)] took each clock's mean arrival"
puts $channel [join $register_lines \n]
close $channel

# ============================================================================
# The level's own port slacks on the mode file
# ============================================================================
# The netlist and SPEF are the ones that the views folder holds, as the
# final results' copies
proc checksum {file} {
  return [lindex [exec sha1sum $file] 0]
}
set channel [open $::env(HANDOFF_SDC).slacks w]
puts $channel "# Port slacks in ps of $::env(DESIGN_NAME), mode $::env(HANDOFF_MODE), corner $view_corner, from the mode file on the final layout"
puts $channel "netlist [checksum $::env(RESULTS_DIR)/6_final.v]"
puts $channel "spef [checksum $::env(RESULTS_DIR)/6_final.spef]"
set ports 0
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set setup [get_property [get_ports $port] slack_max]
  set hold  [get_property [get_ports $port] slack_min]
  puts $channel "port $port $setup $hold"
  incr ports
}
close $channel
utl::info FLW 987 "[file tail $::env(HANDOFF_SDC)]: [dict size $resolved] reference pins resolved, $ports port slacks written"
