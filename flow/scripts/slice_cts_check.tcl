# ----------------------------------------------------------------------------
# slice_cts_check.tcl
# Clock tree targets of the slice at one corner
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl

set ::misses [dict create]

proc miss {item message} {
  dict lappend ::misses $item $message
  if {[llength [dict get $::misses $item]] <= 5} {
    puts "FAIL  $item: $message"
  }
}

proc pass {item message} {
  if {![dict exists $::misses $item]} {
    puts "PASS  $item: $message"
  }
}

proc note {item message} {
  puts "NOTE  $item: $message"
}

# A check that cannot run is a miss of its own
proc check {item body} {
  if {[catch {uplevel 1 $body} error]} {
    miss $item "cannot run ($error)"
  }
}

proc finish {} {
  set total 0
  dict for {item messages} $::misses {
    if {[llength $messages] > 5} {
      puts "FAIL  $item: [expr {[llength $messages] - 5}] more"
    }
    incr total [llength $messages]
  }
  if {$total > 0} {
    puts "CTS CHECK FAIL: $total misses"
    exit 1
  }
  puts "CTS CHECK PASS"
  exit 0
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# ============================================================================
# Design
# ============================================================================
set loaded 0
check load {
  set corner [required TREE_CORNER]
  set odb    [required TREE_ODB]
  set sdc    [required TREE_SDC]
  foreach file [list $odb $sdc] {
    if {![file readable $file]} {
      error "$file cannot be read"
    }
  }
  set ::env(CORNERS) $corner
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc

  # Routed stages bring their SPEF; earlier ones are estimated from placement
  if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
  set loaded 1
}
if {!$loaded} {
  finish
}

set skew_limit   [required TREE_SKEW_PS]
set spread_limit [required TREE_PORT_SPREAD_PS]
set slew_limit   [required TREE_SLEW_PS]
set block        [ord::get_db_block]

# ============================================================================
# Sinks
# ============================================================================
proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# First driver above the pin that is not a buffer (a clock gate or the
# port), and the buffers passed on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  set buffers 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $buffers]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list [$inst getName] $buffers]
    }
    incr buffers
    set net [input_net $inst]
  }
  return [list "" $buffers]
}

# Latency midway between early and late, in ps, so that the derates cancel
proc latency {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

set sinks {}
check sinks {
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    dict set sinks [get_full_name $pin] [list register $iterm $pin]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set matched 0
    foreach pattern [required MACRO_CLOCK_MASTERS] {
      if {[string match $pattern [$master getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach name [required MACRO_CLOCK_PINS] {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
      }
      set pin [sta::find_pin [$inst getName]/$name]
      if {$pin eq "NULL"} {
        error "the timer does not find [$inst getName]/$name"
      }
      dict set sinks [$inst getName]/$name [list macro $iterm $pin]
    }
  }
  if {[dict size $sinks] == 0} {
    error "no register or macro clock pin"
  }
}

# Port registers: capture registers of the inputs, launch registers of the
# outputs
set port_inputs  {}
set port_outputs {}
check ports {
  set inputs [get_ports [required TREE_PORT_INPUTS]]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    regsub {/[^/]+$} [get_full_name $pin] /CLK name
    if {[dict exists $sinks $name]} {
      dict set port_inputs $name 1
    }
  }
  set outputs [get_ports [required TREE_PORT_OUTPUTS]]
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      dict set port_outputs $name 1
    }
  }
  if {[dict size $port_inputs] == 0 || [dict size $port_outputs] == 0} {
    error "no capture register of $::env(TREE_PORT_INPUTS) or no launch register of $::env(TREE_PORT_OUTPUTS)"
  }
}

# ============================================================================
# Latency and slew
# ============================================================================
set records {}
set group_slews {}
set unclocked {}
check latency {
  dict for {name info} $sinks {
    lassign $info kind iterm pin
    set value [latency $pin]
    if {$value eq ""} {
      lappend unclocked $name
      continue
    }
    lassign [clock_source $iterm] source buffers
    set slew [get_property $pin slew_max]
    set port ""
    if {[dict exists $port_inputs $name]} {
      set port input
    } elseif {[dict exists $port_outputs $name]} {
      set port output
    }
    dict set records $name [list $kind $source $buffers $value $slew $port]
  }
}

proc summary {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc print_row {label values slews} {
  lassign [summary $values] count low mean high
  set slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0}]
  puts [format "  %-34s %5d  %7.1f  %7.1f  %7.1f  %6.1f  %6.1f" \
          $label $count $low $mean $high [expr {$high - $low}] $slew]
}

set groups {}
dict for {name record} $records {
  lassign $record kind source buffers value slew port
  set key "$kind $source"
  dict lappend groups $key $value
  dict lappend group_slews $key $slew
  if {$port ne ""} {
    dict lappend groups "ports $port" $value
    dict lappend group_slews "ports $port" $slew
    dict lappend groups "ports all" $value
    dict lappend group_slews "ports all" $slew
  }
  dict lappend groups "all sinks" $value
  dict lappend group_slews "all sinks" $slew
}

puts ""
puts "Clock latency at $::env(TREE_CORNER), midway between early and late (ps)"
puts [format "  %-34s %5s  %7s  %7s  %7s  %6s  %6s" group sinks min mean max spread slew]
foreach key [lsort [dict keys $groups]] {
  print_row $key [dict get $groups $key] [dict get $group_slews $key]
}
puts ""

# ============================================================================
# Checks
# ============================================================================
check tree {
  foreach name $unclocked {
    miss tree "$name has no clock arrival"
  }
  pass tree "[dict size $records] clock pins reached ([llength [dict keys $port_inputs]] input and [llength [dict keys $port_outputs]] output port registers)"
}

# Every gated sink sits behind a buffer of its own subtree, not on the gate
check gate_buffers {
  set gates {}
  dict for {name record} $records {
    lassign $record kind source buffers
    if {$source eq "" || [$block findInst $source] eq "NULL"} {
      continue
    }
    dict incr gates $source
    if {$buffers == 0} {
      miss gate_buffers "$name hangs on the output of $source"
    }
  }
  pass gate_buffers "[dict size $gates] clock gates, every sink behind a buffer"
}

check skew {
  lassign [summary [dict get $groups "all sinks"]] count low mean high
  set spread [expr {$high - $low}]
  if {$spread > $skew_limit} {
    miss skew [format "%.1f ps over %d sinks (at most %s), from %.1f to %.1f ps" $spread $count $skew_limit $low $high]
  }
  pass skew [format "%.1f ps over %d sinks (at most %s), from %.1f to %.1f ps" $spread $count $skew_limit $low $high]
}

check port_spread {
  lassign [summary [dict get $groups "ports all"]] count low mean high
  set spread [expr {$high - $low}]
  if {$spread > $spread_limit} {
    miss port_spread [format "%.1f ps over %d port registers (at most %s), from %.1f to %.1f ps" $spread $count $spread_limit $low $high]
  }
  pass port_spread [format "%.1f ps over %d port registers (at most %s), mean %.1f ps" $spread $count $spread_limit $mean]
}

check slew {
  set worst 0
  set worst_name ""
  dict for {name record} $records {
    set slew [lindex $record 4]
    if {$slew > $slew_limit} {
      miss slew [format "%.1f ps at %s (at most %s)" $slew $name $slew_limit]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_name $name
    }
  }
  pass slew [format "%.1f ps at most, at %s (at most %s)" $worst $worst_name $slew_limit]
}

# ============================================================================
# Notes
# ============================================================================
check notes {
  set holds 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr holds
    }
  }
  note hold_buffers "$holds instances named hold*"

  # Each gate should stand at the root buffer of its own branch, so that
  # its weak output drives no long wire
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] gate_x gate_y
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        note gate_place [format "%s drives %s %.1f um away" [$inst getName] [[$load getInst] getName] \
          [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]]
      }
    }
  }
}

finish
