# ----------------------------------------------------------------------------
# hold_classes.tcl
# Hold buffers of a database by the endpoint they serve
# ----------------------------------------------------------------------------
# Every instance named holdN (the resizer's hold buffers, in any module) is
# followed to the timing endpoints in its fan-out. It is counted once, under
# the first of these classes that one of its endpoints falls in: a register
# file's input, a slice's input, a scan input (SI), a register's data input
# (by the first name of its hierarchy), an output port. HOLD_ODB names the
# database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![info exists ::env(HOLD_ODB)] || ![file exists $::env(HOLD_ODB)]} {
  utl::error FLW 1201 "hold_classes.tcl needs HOLD_ODB, an existing database"
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

set classes [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr count
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set class ""
  set rank 9
  foreach endpoint [get_fanout -from [get_pins $output] -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} {
      set this "output port"
      set order 4
    } else {
      set cell [get_cells -of_objects $endpoint]
      set master [get_property $cell ref_name]
      if {[string match fakeregfile* $master]} {
        set this "register-file input ($master)"
        set order 0
      } elseif {$master eq $::env(HOLD_SLICE_MASTER)} {
        set this "slice input"
        set order 1
      } elseif {[get_property $endpoint lib_pin_name] eq "SI"} {
        set this "scan input"
        set order 2
      } else {
        set unit [lindex [split [get_full_name $cell] ./] 0]
        if {![string match u_* $unit] && ![string match g_* $unit]} {
          set unit "level's own registers"
        }
        regsub {\[[0-9]+\]$} $unit {[*]} unit
        set this "register data input, $unit"
        set order 3
      }
    }
    if {$order < $rank} {
      set rank $order
      set class $this
    }
  }
  if {$class eq ""} {
    utl::error FLW 1202 "Hold buffer [$inst getName] reaches no endpoint"
  }
  dict incr classes $class
}
if {$count == 0} {
  utl::error FLW 1203 "No hold buffer in $::env(HOLD_ODB)"
}
set rows {}
dict for {class number} $classes {
  lappend rows [list $number $class]
}
utl::info FLW 1204 "$count hold buffers in $::env(HOLD_ODB)"
foreach row [lsort -integer -decreasing -index 0 $rows] {
  utl::info FLW 1205 [format "%5d  %s" {*}$row]
}
